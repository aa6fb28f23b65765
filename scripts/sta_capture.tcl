# Captured output of sta commands

# Run a command and return what it printed, warnings included
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message options]
  set printed [sta::redirect_string_end]
  if {$code} {
    return -options $options "$message\n$printed"
  }
  return $printed
}

proc warnings_in {text} {
  regexp -all -inline -line {^Warning.*$} $text
}

# Read a SPEF and stop on any name it does not find. The reader maps the SPEF's divider onto the
# netlist's escaped names by itself, so the session's divider stays '/'.
proc read_parasitics {file args} {
  set printed [captured {read_spef {*}$args $file}]
  if {[llength [warnings_in $printed]]} {
    error "$file does not fit the netlist [join $args]:\n[join [lrange [warnings_in $printed] 0 9] \n]"
  }
}

# Append a titled section to the report file named by ::report_file; report_append returns the captured text
proc report_text {title text} {
  set stream [open $::report_file a]
  puts $stream "== $title\n$text\n"
  close $stream
}

proc report_append {title script} {
  set text [uplevel 1 [list captured $script]]
  report_text $title $text
  return $text
}

# Append a key and value to the result file named by ::result_file
proc result {key value} {
  set stream [open $::result_file a]
  puts $stream "$key $value"
  close $stream
}
