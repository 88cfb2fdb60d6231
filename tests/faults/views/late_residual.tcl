# expect: res_valid rise: output from the rising edge of clk_smp
# The clock-to-output table of res_valid gives every rise 0.1 ns later than
# the block, as if the table had been taken from another database.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set start [string first {pin("res_valid") } $text]
if {$start < 0 || ![regexp -start $start -indices {cell_rise\(\w+\) \{\s*values\("([^"]*)"\)} $text -> range]} {
  puts "fault: no rise table of res_valid in $source"
  exit 1
}
set later [lmap value [split [string range $text {*}$range] ,] {format %.5f [expr {[string trim $value] + 0.1}]}]
set text [string replace $text {*}$range [join $later {, }]]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "fault: res_valid rises 0.1 ns later in $target"
