# ==========================================================================
# scan.tcl: scan flip-flops in place of the spine's plain ones
# ==========================================================================

# SI takes the flop's own D and SE takes scan_en until the chains are
# stitched, so the function holds in either state of SE and placement
# already sees the scan cells and the scan_en load.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan.tcl: the design has no scan_en net"
}

# Scan twin of each plain flop, of the same drive
set twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind flavour]} {
    continue
  }
  if {![dict exists $twins $kind]} {
    error "scan.tcl: [$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster [dict get $twins $kind]$flavour]
  if {$twin eq "NULL"} {
    error "scan.tcl: no master [dict get $twins $kind]$flavour"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every register outside the tiles is now a scan flop
set plain {}
foreach register [all_registers -cells -edge_triggered] {
  set master [[$block findInst [get_full_name $register]] getMaster]
  if {![$master isBlock] && ![string match SDF* [$master getName]]} {
    lappend plain [get_full_name $register]
  }
}
if {[llength $plain]} {
  error "scan.tcl: [llength $plain] registers are no scan flops, such as [lindex $plain 0]"
}
if {$swapped == 0} {
  error "scan.tcl: the spine has no flip-flops to swap"
}
puts "scan.tcl: $swapped flip-flops swapped for scan flops"
