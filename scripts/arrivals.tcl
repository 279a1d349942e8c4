# Clock arrival at a register's clock pin, for the project's own timing reports
# rising_arrival PIN DIGITS ?CLOCKS?: {clock early late} of the first rising clock arrival whose
# clock name matches the pattern CLOCKS, as report_arrival prints it with DIGITS digits; {} if none
proc rising_arrival {pin_name digits {clocks {\w+}}} {
  with_output_to_variable text { report_arrival -digits $digits $pin_name }
  if {[regexp "\\(($clocks) \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}
