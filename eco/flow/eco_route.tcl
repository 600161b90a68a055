# routing session of the ECO, on the DEF of the edited database
# Every net that the ECO leaves alone stands in as special wiring, which the router neither
# reroutes nor computes pin access for. The new pins of a net that keeps its wire go on a branch
# net, whose block pin is that wire's shapes. Read from the database rather than the DEF, the
# router crashed writing access points back.
set work $::env(ECO_ROUTE_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $work/edited.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc hold_net {name boxes vias} {
  set net [$::block findNet $name]
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
  foreach point $vias {
    lassign $point name x y
    set via [$::tech findVia $name]
    if {$via eq "NULL"} {
      set via [$::block findVia $name]
    }
    odb::dbSBox_create $swire $via $x $y NONE
  }
}

proc branch_net {name branch boxes vias pins} {
  set net [$::block findNet $name]
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  set branch_net [odb::dbNet_create $::block $branch]
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$::block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $branch_net
  }
  set bterm [odb::dbBTerm_create $branch_net $branch]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus PLACED
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$::tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  foreach point $vias {
    lassign $point via_name x y
    set via [$::tech findVia $via_name]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING" || [$layer getName] eq "li1"} {
        continue
      }
      odb::dbBox_create $bpin $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

source $work/hold.tcl

# the flow's own layers and derates (flow/pre_global_route.tcl)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -verbose
set route_args {}
if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
detailed_route -output_drc $work/route_drc.rpt -verbose 1 {*}$route_args
set violations 0
if {[file exists $work/route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [read [open $work/route_drc.rpt]]]
}
if {$violations > 0} {
  utl::error FLW 974 "the ECO route ends with $violations violations, see $work/route_drc.rpt"
}
write_def $work/routed.def
