# Scan flops in place of plain ones

# Each flop is rebuilt on its scan twin under the same name, as the masters'
# pins differ. This runs before the grid is built, because replacement after
# it was seen to crash. The scan pins stay open until the chains are
# stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set replaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![regsub $::env(SCAN_PLAIN_FLOP) $master_name $::env(SCAN_TWIN_FLOP) twin_name] } {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 10 "No scan twin $twin_name for $master_name."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr replaced
}

# Flops without a plain twin, such as the set-and-reset flop, are scan flops already.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL" } {
    incr scan_flops
  }
}
utl::info FLW 11 "Replaced $replaced flops by their scan twins, $scan_flops scan flops in all."
