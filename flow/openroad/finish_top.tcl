source flow/openroad/load_top.tcl
read_db $build/eco.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SUPPLIES
source flow/openroad/supply_top.tcl

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach flavour $vt_flavours {
  set tag [string map {VT {}} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

global_connect

# NAMES
# Verilog gives instances and nets one name space, and a net named as an instance stops a netlist
# reader. The clock tree stage names the detector tap's repeaters and their output nets alike,
# and such a net gets the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "net $name has the name of an instance and cannot be renamed"
    }
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# DATABASE, DEF AND NETLIST
# These are written before any extraction, which would drop the router's patches.
write_db $build/final.odb
write_def $build/final.def

set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# GDS
# Cells stay instances of the kit's layouts, and each partition an instance of its own routed layout.
# The PLL and the partitions' table macro have no layout, so they stay empty cells with their
# abstracts' names.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef $partition_lef $pll_lef]
set gds_files {}
foreach flavour $vt_flavours {
  set tag [string map {VT {}} $flavour]
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
exec $::env(KLAYOUT) -b -zz -r flow/klayout/def2gds.py \
  -rd tech=$platform/KLayout/asap7.lyt \
  -rd def_file=$build/final.def \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd block_gds=build/dim/final.gds \
  -rd top=$design \
  -rd allow_empty=[join [list $macro_master $pll_master]] \
  -rd out=$build/final.gds >@ stdout 2>@ stderr
