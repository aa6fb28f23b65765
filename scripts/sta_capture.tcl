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
