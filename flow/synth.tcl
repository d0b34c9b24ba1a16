# Synthesis for either level: yosys -c flow/synth.tcl, settings from the environment
yosys -import

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting TOP]
set cell_libs [setting LIB_FILES]
set macro_libs [setting MACRO_LIBS]
set out_netlist [setting OUT_NETLIST]
set stat_file [setting STAT_FILE]

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern [setting DONT_USE] {
    lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# RTL
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module [setting BLACKBOXES] {
    lappend slang_args --blackboxed-module $module
}
foreach parameter [setting PARAMS] {
    lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}[setting RTL_FILES]
hierarchy -check -top $top

# Generic synthesis, flat with hierarchical names
set synth_args [list -top $top -flatten -noabc]
if {[setting BOOTH 1]} {
    lappend synth_args -booth
}
foreach map [setting EXTRA_MAPS] {
    lappend synth_args -extra-map $map
}
synth {*}$synth_args

# Adders stay generic unless a map is given, because the kit's FA and HA cells made the multipliers slower.
if {[setting ADDER_MAP] ne ""} {
    extract_fa
    techmap -map [setting ADDER_MAP]
    techmap
    opt -fast -purge
}

# Register names
yosys rename -wire t:*DFF*

# Clock gates for enable registers
set gate [setting CLOCKGATE_CELL ICGx1_ASAP7_75t_R]
set gate_pins [setting CLOCKGATE_PINS ENA:CLK:GCLK]
clockgate -pos $gate $gate_pins -tie_lo [setting CLOCKGATE_TEST_PIN SE] -min_net_size [setting CLOCKGATE_MIN 1]

# Registers
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# Logic
set constraints [file rootname $out_netlist].abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [setting ABC_DRIVER BUFx2_ASAP7_75t_R]"
puts $handle "set_load [setting ABC_LOAD 3.898]"
close $handle
setundef -zero
set abc_args [list -D [setting ABC_DELAY 900] -constr $constraints]
if {[setting ABC_SCRIPT] ne ""} {
    lappend abc_args -script [setting ABC_SCRIPT]
}
abc {*}$abc_args {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell {*}[setting TIEHI_CELL "TIEHIx1_ASAP7_75t_R H"] -locell {*}[setting TIELO_CELL "TIELOx1_ASAP7_75t_R L"]
insbuf -buf {*}[setting BUFFER_CELL "BUFx2_ASAP7_75t_R A Y"]

# Stable names and order
# The feedthrough buffers come in the order of the module's connections, which differs from run to
# run, and so did the netlist's names and the placement behind it. The buffers take names from their
# nets, and the netlist is written sorted.
autoname {c:*insbuf*} {w:*insbuf*}
sort

# Reports
check -assert -mapped
set macro_liberty_args {}
foreach lib $macro_libs {
    lappend macro_liberty_args -liberty $lib
}
tee -o $stat_file stat {*}$liberty_args {*}$macro_liberty_args

# Threshold-voltage mix, as a share of all cells
proc count_cells {pattern} {
    set listing [string trim [tee -q -s result.string select -list $pattern]]
    if {$listing eq ""} {
        return 0
    }
    return [llength [split $listing "\n"]]
}

set total [count_cells t:*]
set handle [open $stat_file a]
puts $handle "\nThreshold-voltage mix of $total cells"
foreach {flavour suffix} {SLVT _SL LVT _L RVT _R} {
    set count [count_cells t:*_ASAP7_75t$suffix]
    puts $handle [format "  %-5s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_netlist
