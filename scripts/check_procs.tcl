set failures 0
proc expect {condition message} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL $message"
    incr failures
  }
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
