# Flops become scan flops before placement, so that placement and repair see the scan
# mux. Chains are stitched by location after placement. Until then each flop's scan
# input is its own output, which loads Q much as a neighbour in a chain will.
proc insert_scan_flops {enable_port} {
  scan_replace

  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set scan_enable [$inst findITerm SCE]
    if {$scan_enable eq "NULL" || [$scan_enable getNet] ne "NULL"} continue
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [[$inst findITerm Q_N] getNet]
    }
    $scan_enable connect $enable
    [$inst findITerm SCD] connect $output
    incr count
  }
  puts "scan flops: $count on $enable_port"
  return $count
}
