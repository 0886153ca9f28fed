yosys -import

set design $::env(DESIGN)
set build $::env(BUILD)
set libraries $::env(PLATFORM)/lib/NLDM
source flow/config/$design.tcl

# LIBERTY
set cell_libs {}
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend cell_libs {*}[glob $libraries/asap7sc7p5t_${group}_${flavour}_SS_nldm_2\[12\]*.lib*]
  }
}
set flop_lib [glob $libraries/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_SS_nldm_2\[12\]*.lib]
set macro_lib $libraries/$macro_master.lib
set tag [string map {VT {}} [lindex $vt_flavours 0]]

foreach lib [concat $cell_libs [list $macro_lib]] {
  read_liberty -lib $lib
}

# HARDENED BLOCKS AND BLACK BOXES
# A hardened block's RTL is parsed but not elaborated, so the netlist holds an instance of its cell.
# Black boxes come from their Liberty alone.
set slang_args {}
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    lappend slang_args --blackboxed-module $block
  }
}
if {[info exists black_box_libs]} {
  foreach lib $black_box_libs {
    read_liberty -lib [format $lib ss]
  }
}

# SOURCES
# Modules listed in keep_modules stay apart until the netlist is written. Flat synthesis would merge
# the spine stages of the four partitions, which see the same inputs, into one register far from
# three of them.
if {[info exists keep_modules]} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$::env(RTL_FILES) --top $design {*}$slang_args

# The frontend writes the block's parameters, and even its generate variables, onto each instance,
# where the netlist reader refuses them. The block is instantiated with its defaults, so all are cleared.
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    tee -q -o $build/$block.params dump t:$block
    set file [open $build/$block.params]
    set dump [read $file]
    close $file
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
      setparam -unset $name t:$block
    }
  }
}
hierarchy -check -top $design
if {[info exists keep_modules]} {
  foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# GENERIC SYNTHESIS
# Carry chains map to a Kogge-Stone prefix tree, since the stock ripple carry alone spends about
# 400 ps of the accumulate's cycle at the slow corner.
synth -top $design -flatten -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design -run fine: -noabc
opt_clean -purge

# Registers are named after the signal they drive, bit by bit, so that equivalence and the scan
# report can find them in the netlist.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# LOGIC
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# NETLIST CLEAN-UP
hilomap -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
splitnets
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge
if {[info exists keep_modules]} {
  foreach module $keep_modules {
    setattr -mod -unset keep_hierarchy $module
  }
  flatten
  opt_clean -purge
}
check -assert

tee -o $build/reports/synth_stat.rpt stat {*}$liberty_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
