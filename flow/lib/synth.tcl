# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 LVT cells
# ============================================================================

yosys -import

set design $::env(DESIGN)
set build  build/$design
set kit    build/kit
source flow/$design/setup.tcl

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

foreach lib [lsort [glob $kit/*_SS_nldm_*.lib]] {
  read_liberty -lib $lib
}
foreach master [concat $macro_masters $inner_macros] {
  read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list -j $::env(THREADS) --top $design --ignore-assertions]
foreach block $hard_blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design
yosys proc
flatten

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Equal registers are not merged: the RTL copies registers on purpose (one
# set of SRAM inputs per macro, forwarding selects for each lane). Registers
# that nothing reads are still removed once the keep is lifted.
setattr -set keep 1 {t:$dff} {t:$adff} {t:$sdff} {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce}
synth -top $design -flatten -noabc
setattr -unset keep {t:$_*DFF*}
opt_dff
opt_clean -purge

# Registers are reduced to the kit's two flop kinds and named after the
# signal that they hold, so that equivalence and scan scripts find them.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
splitnets
yosys rename -wire {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set seq_lib [glob $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set comb_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend comb_libs -liberty [glob $kit/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib]
}

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and is swapped to
# SDFH after the floorplan.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# ABC's default script recovers area after mapping and turned the drain's
# 82-bit accumulate into a ripple chain (2.35 ns at SS). Its classic mapper
# keeps the delay-optimal cover, for 4% more area.
set script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -D $clock_period -constr $constraints -script $script {*}$comb_libs {*}$dont_use
opt_clean

setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check

# ----------------------------------------------------------------------------
# Netlist and area
# ----------------------------------------------------------------------------

set stat_libs {}
foreach lib [lsort [glob $kit/*_SS_nldm_*.lib]] {
  lappend stat_libs -liberty $lib
}
foreach master $macro_masters {
  lappend stat_libs -liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# A hardened partition's instance carries its localparams, which no reader
# of the netlist accepts as overrides, so they are taken out.
if {[llength $hard_blocks]} {
  set channel [open $build/1_synth.v]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set block ""
  foreach line $lines {
    if {$block eq "" && [regexp {^  (\S+) #\($} $line -> cell] && $cell in $hard_blocks} {
      set block $cell
    } elseif {$block ne ""} {
      if {[regexp {^  \) (\S+) \($} $line -> name]} {
        lappend kept "  $block $name ("
        set block ""
      }
    } else {
      lappend kept $line
    }
  }
  set channel [open $build/1_synth.v w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
