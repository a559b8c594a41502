set handle [open $::env(LEF)]
set text [read $handle]
close $handle

# The abstract without its rb_ready pin, as if the port had been dropped
set damaged [regsub {\n  PIN rb_ready\n.*?\n  END rb_ready\n} $text "\n"]
if {$damaged eq $text} {
  error "damage_views: no rb_ready pin in $::env(LEF)"
}
puts "damage_views: rb_ready removed"

set handle [open $::env(OUTPUT) w]
puts -nonewline $handle $damaged
close $handle
