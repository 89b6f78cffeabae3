# Swap every plain flip-flop for its scan twin

# The kit's scan flops have more pins than the plain ones, so the master
# cannot be swapped in place. Each flop is rebuilt under its own name on the
# same nets. SI stays open until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped(clk) 0
set swapped(hclk) 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr kept
    }
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain ne "clk" && $domain ne "hclk"} {
    error "scan swap: [plain_name $inst] is clocked from '$domain'"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped($domain)
}
global_connect

puts "scan swap: $swapped(clk) flops on clk, $swapped(hclk) on hclk, $kept other flops kept"
