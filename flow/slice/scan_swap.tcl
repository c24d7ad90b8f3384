# ----------------------------------------------------------------------------
# scan_swap.tcl : every slice flip-flop becomes its scan twin
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_twin.tcl]
read_db $::env(RESULTS_DIR)/2_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

# ============================================================================
# Swap
# ============================================================================

# SI stays open here, because the chains are stitched by location after the
# first placement
set swapped 0
set counts  {}
foreach inst [$block getInsts] {
  set master      [$inst getMaster]
  set master_name [$master getName]
  set twin        [scan_twin $master_name]
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "scan twin $twin of [$inst getName] is not in the libraries"
  }

  # Same pins and output, plus SE and SI
  set pins      [lmap mterm [$master getMTerms] { $mterm getName }]
  set twin_pins [lmap mterm [$twin_master getMTerms] { $mterm getName }]
  if {[lsort [concat $pins SE SI]] ne [lsort $twin_pins]} {
    error "$twin ([lsort $twin_pins]) is no scan twin of $master_name ([lsort $pins])"
  }

  # swapMaster refuses masters with more pins, so the twin is made anew
  # under the same name and takes over every connection
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  dict incr counts "$master_name -> $twin"
  incr swapped
}

global_connect

dict for {pair count} $counts {
  puts [format "%-50s %6d" $pair $count]
}
puts "Flip-flops swapped: $swapped"

write_db  $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
