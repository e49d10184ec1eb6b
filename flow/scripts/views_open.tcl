source [file dirname [info script]]/open.tcl

proc view_status {name start text} {
  set seconds [expr {[clock seconds] - $start}]
  set file [open $::env(VIEW_REV)/STATUS.txt a]
  puts $file [format "%-14s %5d s  %s" $name $seconds $text]
  close $file
  puts "status: $name $seconds s $text"
}

proc view_fail {name text} {
  puts "FAIL $name: $text"
  exit 1
}
