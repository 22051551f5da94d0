# ============================================================================
# synth.tcl
# Yosys synthesis of one level
# ============================================================================

yosys -import

set block   $::env(BLOCK)
set out_dir $::env(BLOCK_DIR)
source flow/lib/platform.tcl
source flow/$block/setup.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# ABC reads no compressed Liberty, so the corner's files are unpacked first.
file mkdir $out_dir/lib
set map_libs {}
foreach lib [cell_libs SS $synth_vts] {
  set name [file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $out_dir/lib/$name
  } else {
    file copy -force $lib $out_dir/lib/$name
  }
  lappend map_libs $out_dir/lib/$name
}
set flop_lib [lindex [lsearch -all -inline $map_libs *SEQ_[lindex $synth_vts 0]_*] 0]

foreach lib [concat $map_libs $sram_libs] {
  read_liberty -lib -overwrite $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Arrays become registers: every memory of the design is a macro behind its
# wrapper, and some arrays are written from several gated clocks, which the
# memory mapper refuses.
set slang_args {--no-implicit-memories}
foreach module $black_box_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$rtl_files --top $block {*}$slang_args
hierarchy -check -top $block

# Immediate assertions in the RTL are for simulation only.
chformal -remove

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $block -flatten -noabc
opt -purge

# Flops are named after their register bit, so equivalence and the scan
# stage can find them by name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
tee -q -o $out_dir/sync_flops.txt select -list t:\$_*DFF* a:src=*vpu_sync.sv* %i

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

set abc_libs {}
foreach lib $map_libs {
  lappend abc_libs -liberty $lib
}
abc -D $synth_clock_period {*}$abc_libs {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# Black-box instances keep the parameters of elaboration, which the netlist
# reader of OpenROAD refuses. They carry no function, so they are dropped.
if {[llength $black_box_modules]} {
  set netlist [open $out_dir/synth.v]
  set lines [split [read $netlist] \n]
  close $netlist
  set kept {}
  set skipping 0
  foreach line $lines {
    if {[regexp {^(\s*)(\S+) #\($} $line -> indent module] && $module in $black_box_modules} {
      set skipping 1
      set header "$indent$module"
    } elseif {$skipping && [regexp {^\s*\) (\S+) \($} $line -> instance]} {
      lappend kept "$header $instance ("
      set skipping 0
    } elseif {!$skipping} {
      lappend kept $line
    }
  }
  set netlist [open $out_dir/synth.v w]
  puts -nonewline $netlist [join $kept \n]
  close $netlist
}

set stat_libs {}
foreach lib [concat $map_libs $sram_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/synth_stat.rpt stat {*}$stat_libs
