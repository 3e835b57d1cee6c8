# List of the dont_touch cells and nets of a database

read_db $::env(DONT_TOUCH_DB)
set block [ord::get_db_block]
set stream [open $::env(DONT_TOUCH_LIST) w]
set cells 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $stream "cell [$inst getName]"
    incr cells
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $stream "net [$net getName]"
    incr nets
  }
}
close $stream
puts "dont_touch: $cells cells and $nets nets listed in $::env(DONT_TOUCH_LIST)"
