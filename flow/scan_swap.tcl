# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "scan_en drives no net" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-4])_ASAP7_75t_(S?L|R)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} { lappend kept "[$inst getName] ($master)" }
    continue
  }
  # DFFHQN and SDFH both give QN = !D with SE low, so the function stays; the chains invert through QN.
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} { error "no scan twin for $master" }

  # A new instance of the same name takes the old one's nets.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_en
  if {$dont_touch} { $scan setDoNotTouch 1 }
  incr swapped
}

if {[llength $kept]} { error "flops without a scan twin: [join $kept {, }]" }
puts "Scan swap: $swapped flops now scan flops"

# ROUTER SETTINGS
# A speed grade's settings of the router, which the database keeps for every later stage.
if {[info exists ::env(IFS_ROUTER_SETTINGS)]} { source $::env(IFS_ROUTER_SETTINGS) }
