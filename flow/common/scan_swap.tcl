# Every flop becomes its scan twin of the same drive and threshold, with the
# scan enable joined to its port. The twin has more pins, so each flop is
# built anew under its own name. Scan inputs stay open until the chains are
# stitched by location after placement.

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $flop_pattern [$master getName] -> drive vt]} {
    set scan_master [$db findMaster [format $scan_master_format $drive $vt]]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
global_connect
puts "scan: $swapped flops swapped"
if {[llength $left]} {
  error "flops without a scan twin: [join [lrange $left 0 19] {, }]"
}
