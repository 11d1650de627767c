# Verdict lines and figure files shared by the figure checks
set level $::env(LEVEL)
set failures 0
set lines {}

proc item { name ok text } {
  global failures lines
  set verdict [expr { $ok ? "pass" : "FAIL" }]
  if { !$ok } { incr failures }
  lappend lines [format "%-4s %-26s %s" $verdict $name $text]
}

proc finish {} {
  global failures lines check_name level def_file
  foreach line $lines { puts $line }
  if { $failures } {
    puts "$check_name $level FAIL ($failures items) on [file tail $def_file]"
    exit 1
  }
  puts "$check_name $level PASS on [file tail $def_file]"
  exit 0
}

# Figures for another run (the top reads the partition's)
proc write_figures { figures } {
  if { ![info exists ::env(FIGURES)] || $::env(FIGURES) eq "" } { return }
  set out [open $::env(FIGURES) w]
  dict for { key value } $figures { puts $out "$key $value" }
  close $out
}

proc read_figures { path } {
  if { $path eq "" || ![file exists $path] } { return {} }
  set in [open $path]
  set figures {}
  foreach line [split [read $in] \n] {
    if { [llength $line] == 2 } { dict set figures {*}$line }
  }
  close $in
  return $figures
}
