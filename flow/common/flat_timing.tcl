# =============================================================================
# flat_timing.tcl : tile-to-tile hop slack on the flat block
# =============================================================================

source [file join [file dirname [file normalize [info script]]] platform.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] tile corners.tcl]

proc flat_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "flat: $name is not set"
}

proc flat_input {name} {
    set path [flat_setting $name]
    if {![file isfile $path] || [file size $path] == 0} { error "flat: $name $path is missing or empty" }
    return $path
}

# -----------------------------------------------------------------------------
# Estimated parasitics of one level
# -----------------------------------------------------------------------------
# A database from before routing has no extraction. Its netlist and placement
# estimates stand in for the routed netlist and SPEF, so that the flat
# session reads both kinds of input alike.
proc estimate_level {} {
    read_db [flat_input FLAT_DB]
    read_platform_libs
    set_platform_rc
    estimate_parasitics -placement -spef_file [flat_setting FLAT_OUT_SPEF]
    write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} [flat_setting FLAT_OUT_NETLIST]
}

# -----------------------------------------------------------------------------
# Flat block
# -----------------------------------------------------------------------------
# The tile netlist is read once and linked under every tile instance, and
# each instance gets its own copy of the tile parasitics.
proc tile_instances {} {
    set tiles {}
    foreach cell [get_cells -quiet u_tile*] {
        if {[regexp {^u_tile(\d+)$} [get_full_name $cell] -> index]} { lappend tiles $index }
    }
    if {[llength $tiles] < 2} { error "flat: fewer than two tile instances u_tile* in the top" }
    return [lsort -integer $tiles]
}

proc load_flat_block {corner} {
    global lib_dir
    set libs [corner_lib_files $corner]
    foreach file [flat_setting FLAT_MACRO_LIBS $lib_dir/fakeram_256x64.lib] { lappend libs $file }
    foreach file $libs { read_liberty $file }

    read_verilog [flat_input FLAT_TOP_NETLIST]
    read_verilog [flat_input FLAT_TILE_NETLIST]
    link_design -hier [flat_setting FLAT_TOP cardoon_qrd]

    read_spef [flat_input FLAT_TOP_SPEF]
    set tile_spef [flat_input FLAT_TILE_SPEF]
    foreach tile [tile_instances] { read_spef -path u_tile$tile $tile_spef }

    # Each mode is its own scene, so one session times both at this corner.
    set propagated [expr {[flat_setting FLAT_CLOCKS propagated] eq "propagated"}]
    if {$propagated} { set ::clock_tree_built 1 }
    set modes {}
    foreach entry [flat_setting FLAT_SDC] {
        lassign [split $entry =] mode sdc
        if {$sdc eq "" || ![file isfile $sdc]} { error "flat: constraints $entry of mode $mode are missing" }
        set_mode $mode
        read_sdc $sdc
        if {$propagated} { set_propagated_clock [all_clocks] }
        define_scene $mode -mode $mode -liberty $libs
        lappend modes $mode
    }
    return $modes
}

# -----------------------------------------------------------------------------
# Hops
# -----------------------------------------------------------------------------
proc slack_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
    return $value
}

proc worst_path {mode delay pin} {
    set path_end [lindex [find_timing_paths -through $pin -path_delay $delay -scenes $mode -group_path_count 1] 0]
    if {$path_end eq ""} { return [list "" ""] }
    set text "[get_full_name [$path_end startpoint]] -> [get_full_name [$path_end endpoint]]"
    return [list [sta::time_sta_ui [$path_end slack]] $text]
}

# Each hop is one bit of a link, from its output pin on the launching tile to
# its input pin on the neighbour. Its slack is the worst over the cells that
# load the input pin inside the capturing tile, and so covers every register
# pair of that bit in both modes.
proc report_hops {} {
    set corner [flat_setting FLAT_CORNER]
    set modes  [load_flat_block $corner]
    set tiles  [tile_instances]
    set report [flat_setting FLAT_REPORT]
    file mkdir [file dirname $report]

    set listing [open $report.hops w]
    puts $listing [format "%-7s %-20s %5s %5s %10s %10s  %s" link bit from to setup_ps hold_ps capture_pin]
    set failures {}
    set summary  {}
    foreach {link step} {load 1 refl 1 unload 1 ret -1} {
        set entry [dict create hops 0 setup "" hold "" setup_pin "" hold_pin ""]
        foreach from $tiles {
            set to [expr {$from + $step}]
            if {[lsearch $tiles $to] < 0} continue
            foreach input [get_pins -quiet u_tile$to/${link}_in_*] {
                set name   [get_full_name $input]
                set bit    [string range $name [string length "u_tile$to/${link}_in_"] end]
                set output "u_tile$from/${link}_out_$bit"

                set outer [get_nets -quiet -of_objects $input]
                set peers [lmap pin [get_pins -quiet -of_objects $outer] {get_full_name $pin}]
                if {$outer eq "" || [lsearch -exact $peers $output] < 0} {
                    lappend failures "$name is not driven by $output"
                    continue
                }

                set setup ""
                set hold  ""
                foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
                    if {[get_property $load is_hierarchical]} continue
                    set value [slack_value $load slack_max]
                    if {$value ne "" && ($setup eq "" || $value < $setup)} { set setup $value; set setup_pin $load }
                    set value [slack_value $load slack_min]
                    if {$value ne "" && ($hold eq "" || $value < $hold)} { set hold $value; set hold_pin $load }
                }
                if {$setup eq "" || $hold eq ""} {
                    lappend failures "$name reaches no timed register"
                    continue
                }
                puts $listing [format "%-7s %-20s %5d %5d %10.1f %10.1f  %s" \
                    $link $bit $from $to $setup $hold [get_full_name $setup_pin]]

                dict incr entry hops
                if {[dict get $entry setup] eq "" || $setup < [dict get $entry setup]} {
                    dict set entry setup $setup
                    dict set entry setup_pin $setup_pin
                }
                if {[dict get $entry hold] eq "" || $hold < [dict get $entry hold]} {
                    dict set entry hold $hold
                    dict set entry hold_pin $hold_pin
                }
                if {$setup < 0} { lappend failures [format "%s setup %.1f ps" $name $setup] }
                if {$hold < 0}  { lappend failures [format "%s hold %.1f ps" $name $hold] }
            }
        }
        dict set summary $link $entry
    }
    close $listing

    # The worst hop of each link is traced again in each mode, to name the
    # mode and the register pair that set it.
    set parasitics [flat_setting FLAT_PARASITICS extracted]
    set out [open $report.summary w]
    puts $out "corner $corner, modes [join $modes {, }], parasitics $parasitics, clocks [flat_setting FLAT_CLOCKS propagated]"
    if {$parasitics ne "extracted"} {
        puts $out "note: parasitics are estimated from placement, not extracted from the routed block"
    }
    puts $out [format "%-7s %-6s %5s %10s %-6s %10s %-6s  %s" link corner hops setup_ps mode hold_ps mode "worst setup path"]
    dict for {link entry} $summary {
        if {[dict get $entry hops] == 0} {
            lappend failures "link $link has no timed hop"
            puts $out [format "%-7s %-6s %5d %10s %-6s %10s %-6s" $link $corner 0 -- -- -- --]
            continue
        }
        set setup_mode ""
        set setup_path ""
        set hold_mode  ""
        foreach mode $modes {
            lassign [worst_path $mode max [dict get $entry setup_pin]] value text
            if {$value ne "" && abs($value - [dict get $entry setup]) < 0.05} { set setup_mode $mode; set setup_path $text }
            lassign [worst_path $mode min [dict get $entry hold_pin]] value text
            if {$value ne "" && abs($value - [dict get $entry hold]) < 0.05} { set hold_mode $mode }
        }
        puts $out [format "%-7s %-6s %5d %10.1f %-6s %10.1f %-6s  %s" $link $corner [dict get $entry hops] \
            [dict get $entry setup] $setup_mode [dict get $entry hold] $hold_mode $setup_path]
    }
    foreach failure [lrange $failures 0 19] { puts $out "miss: $failure" }
    if {[llength $failures] > 20} { puts $out "miss: [expr {[llength $failures] - 20}] more, see $report.hops" }
    puts $out [format "FLAT TIMING %s: %d misses at %s" [expr {[llength $failures] ? "FAIL" : "PASS"}] [llength $failures] $corner]
    close $out
    return [llength $failures]
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# Another script may source this one with flat_step set to load, for the
# procedures alone.
if {![info exists flat_step]} { set flat_step [flat_setting FLAT_STEP hops] }
if {$flat_step eq "estimate"} {
    estimate_level
} elseif {$flat_step eq "hops"} {
    if {[report_hops]} { exit 1 }
}
