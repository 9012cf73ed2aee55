# Scan flops in place of plain ones
#
# Every DFFHQNxN becomes SDFHxN of the same Vt, with the same D, CLK and QN nets.
# SE and SI stay open until the chains are stitched after global placement:
# scan_en on every SE pin would be one net of some 20,000 pins, which the
# timing-driven placer's rebuffering takes hours over.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[set net [$term getNet]] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
