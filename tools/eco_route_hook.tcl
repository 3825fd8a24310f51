# The router stops with DRT-0073 at a pin that it cannot enter, and names up to twenty such pins in DRT-0074
# warnings of its log.
proc access_failure {message} {
  return [string match *DRT-0073* $message]
}

proc pins_without_access {text} {
  set pins {}
  foreach {match inst pin} [regexp -all -inline -line {DRT-0074\] No access point for (\S+)/(\S+) \(} $text] {
    lappend pins [list $inst $pin]
  }
  return $pins
}
