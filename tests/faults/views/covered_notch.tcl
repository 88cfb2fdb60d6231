# expect: is not the die's outline
# The obstructions cover the whole bounding box on every layer, the notch
# included, as write_abstract_lef gives them and as the abstract of run
# sign 1 had them.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  puts "fault: no SIZE in $source"
  exit 1
}
set obstruction "  OBS\n"
foreach layer {li1 met1 met2 met3 met4 met5} {
  append obstruction "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
}
append obstruction "  END\nEND pcc"
if {![regsub {  OBS\n.*?\n  END\nEND pcc} $text $obstruction text]} {
  puts "fault: no obstruction in $source"
  exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "fault: obstructions of $target cover the bounding box"
