# Yosys synthesis of one level, flat, mapped for delay at SS

source $::env(FLOW_DIR)/platform.tcl
source $::env(LEVEL_DIR)/synth.tcl

set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out/reports
set period_ps $::env(CLOCK_PERIOD_PS)

set map_libs [cell_libs SS $synth_vts]
set lib_args [join [lmap lib [concat $map_libs [macro_libs]] { string cat "-liberty $lib" }]]
set dont_use_args [join [lmap cell $dont_use { string cat "-dont_use $cell" }]]

# Cells and macros as black boxes
foreach lib [concat $map_libs [macro_libs]] {
  yosys read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
yosys read_slang {*}$slang_args {*}$::env(RTL_FILES)
yosys hierarchy -check -top $design
foreach module $synth_blackboxes {
  yosys blackbox $module
}

# Coarse and fine generic synthesis, without the adder map or ABC
yosys synth -top $design -flatten -noabc -run :fine
yosys synth -top $design -flatten -noabc -run fine:check
yosys opt -purge

# Clock gates. A flop whose synchronous reset wins over its enable is
# recoded so that the reset also opens the enable; clockgate then folds
# it into the gate, which stays open while the reset is asserted.
yosys dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 \
  -cell {$_SDFF_PN0_} 01 -cell {$_SDFF_PN1_} 01 -cell {$_SDFF_PP0_} 01 -cell {$_SDFF_PP1_} 01 \
  -cell {$_SDFFCE_PN0P_} 01 -cell {$_SDFFCE_PN1P_} 01 -cell {$_SDFFCE_PP0P_} 01 -cell {$_SDFFCE_PP1P_} 01
yosys opt_merge
yosys opt_clean
yosys tee -o $out/reports/synth_flops.txt stat
yosys clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
yosys select -module $design
yosys tee -o $out/reports/synth_clock_gates.txt select -count t:$clock_gate_cell
yosys select -clear

# Flops: the leftover enables and resets become logic ahead of a plain flop
yosys dfflegalize -cell {$_DFF_P_} 01
yosys opt_clean

# Register names follow the RTL
yosys splitnets
yosys rename -wire t:\$_DFF_P_
yosys dfflibmap -liberty [seq_lib SS [lindex $synth_vts 0]] {*}$dont_use_args
yosys opt

# Logic, mapped for delay against the period at SS
set constraints [open $out/reports/abc.constr w]
puts $constraints "set_driving_cell $driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
yosys setundef -zero
yosys abc -D $period_ps -script $::env(FLOW_DIR)/abc_delay.script {*}$lib_args {*}$dont_use_args -constr $out/reports/abc.constr

yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf $driver_cell A Y

# Black boxes are instantiated without parameters, as in the RTL
foreach module $synth_blackboxes {
  set dump [yosys tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    yosys setparam -unset $name t:$module
  }
}

# Reports and netlist
yosys tee -o $out/reports/synth_check.txt check
yosys check -assert -mapped
yosys tee -o $out/reports/synth_stat.txt stat {*}$lib_args
yosys write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
