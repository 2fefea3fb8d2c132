# Libraries, corners and wires

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
if {![info exists macro_lefs]} { set macro_lefs {} }
if {![info exists macro_libs]} { set macro_libs {} }
set_thread_count 8

# Read the technology and the cells of all three flavours
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the slow and fast libraries, RVT first, or one corner alone for its views; a macro's
# Liberty path may name its corner as CORNER
set corners {slow fast}
if {[info exists ::env(CORNER)]} { set corners $::env(CORNER) }
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner [string map [list CORNER $corner] $lib]
  }
}

# Bar the platform's weak cells, scan and gate cells, flops without a scan twin and latches, and
# SLVT as well, so that its share of the cells stays under the limit of 32% until repair needs it
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASR* *_ASAP7_75t_SL}

# The kit's delay cells, barred with the weak cells above and freed for hold repair alone. Hold
# repair with buffers alone put 3,773 cells into each tile of release 1.2, 2,150 of them in chains
# of five or six on the tile's inputs (run R23).
set delay_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}

# Repair hold with a margin, in ps, with the delay cells free
proc repair_hold {margin} {
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::delay_cells
}

# Time the functional mode
set ::SIGNOFF_MODE func

# Report progress with a time stamp
proc progress {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}

# Estimate wires from the extraction rules. With the platform's wire values alone, the clock
# latency at the top read 90 ps later on global routes than extraction gave, and with the rules
# it reads within 2 ps (run R14).
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
