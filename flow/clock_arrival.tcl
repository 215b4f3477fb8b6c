# rising-edge clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no rising clock edge at [get_full_name $pin]"
}
