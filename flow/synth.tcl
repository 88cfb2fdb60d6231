yosys -import

source [file join [file dirname [info script]] lib/kit.tcl]

set top $::env(TOP)
set build $::env(BUILD)
set files $::env(RTL_FILES)
file mkdir $build/reports

# kit cells and macro as black boxes
read_liberty -lib [kit::liberty ss]
read_liberty -lib $build/views/[kit::sram_liberty_name ss]

read_slang --top $top --keep-hierarchy -j $::env(THREADS) {*}$files
hierarchy -check -top $top

# generic synthesis, unit modules kept
# Booth multipliers and Kogge-Stone adders: the default ripple adders miss
# 84 MHz on the 32-bit NCO adds and the multiplier sums at the ss corner.
synth -top $top -booth -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -top $top -run fine: -noabc
opt_clean -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops and logic
# Plain flops only: placement swaps every flop for its scan twin, which
# exists for dfrtp, dfstp and dfxtp alone.
set dont_use [kit::dont_use synth]
dfflibmap -liberty [kit::liberty ss] {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt_clean

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [kit::port_driver]"
puts $handle "set_load [kit::port_load_pf]"
close $handle

# Map for delay with ABC's default script at 60% of the period. ABC sees no
# wires, scan muxes, uncertainty or derate; at the full period it kept ripple
# carry chains that missed by 1 ns once placed.
set period_ps [expr {int($::env(CLOCK_PERIOD_NS) * 600)}]
abc -liberty [kit::liberty ss] -constr $constraints -D $period_ps \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# ties and clean-up
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}[kit::tie high] -locell {*}[kit::tie low]
opt_clean -purge
check -assert

tee -q -o $build/reports/synth_stat.txt stat -liberty [kit::liberty ss] -top $top
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

source [file join [file dirname [info script]] lib/cells.tcl]
cells::report $build/synth.v $top $build/reports/cells.txt
