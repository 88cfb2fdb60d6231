# expect: 'mean_clock_arrival' is left in
# The sample budget is written as a sum with the mean clock arrival, a form
# that the generator does not turn into a plain delay.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set budget {set_input_delay {*}[at_mean_arrival clk_smp] -max 5.4 $smp_inputs}
set sum {set_input_delay -clock clk_smp -max [expr {5.4 + [mean_clock_arrival clk_smp]}] $smp_inputs}
if {[string first $budget $text] < 0} {
  puts "fault: no sample budget in $source"
  exit 1
}
set text [string map [list $budget $sum] $text]

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
puts "fault: the sample budget of $target adds the mean arrival"
