# Swap every flip-flop for its SDFH or SDFL scan twin. ASAP7 scan_replace is
# not usable, so the swap is done in odb. Both kinds have the same QN output.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $master_name]} continue
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, each scan input shares the data net, so
  # the netlist behaves as before in either value of scan_en and no
  # synchronizer stage feeds anything but the next one.
  [$scan_flop findITerm SI] connect $data
  incr swapped
}
utl::info FLW 910 "swapped $swapped flip-flops for scan flip-flops"
