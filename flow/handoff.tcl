# =============================================================================
# handoff.tcl
# Abstract, timing and netlist views of the routed htt_tunnel
# =============================================================================

source flow/settings.tcl

set view        [setting_from_env HANDOFF_VIEW ""]
set mode        [setting_from_env HANDOFF_MODE ""]
set corner      [setting_from_env HANDOFF_CORNER ""]
set view_sdc    [setting_from_env HANDOFF_SDC ""]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]

set corner_roles {
    ss_100C_1v60  slow
    tt_025C_1v80  typical
    ff_n40C_1v95  fast
}
set modes {func shift}

if {$view ni {lef netlist spef lib sdc}} {
    error "HANDOFF_VIEW must be lef, netlist, spef, lib or sdc, not '$view'"
}
if {$view in {spef lib} && ![dict exists $corner_roles $corner]} {
    error "HANDOFF_CORNER must be one of [dict keys $corner_roles], not '$corner'"
}
if {$view in {lib sdc} && ($mode ni $modes || ![file exists $view_sdc])} {
    error "HANDOFF_MODE must be one of $modes and HANDOFF_SDC a file, not '$mode' and '$view_sdc'"
}
file mkdir $handoff_dir

# =============================================================================
# Text of the views
# =============================================================================

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $file.new $file
}

# Ruled banner of a generated view, with the comment marks of its format
proc view_banner {open line close name description notes} {
    set rule [string repeat = 76]
    set lines [list "$open $rule" "$line $name" "$line $description" "$line $rule"]
    foreach note [split $notes \n] {
        lappend lines [string trimright "$line $note"]
    }
    if {$close ne ""} {
        lappend lines " $close"
    }
    return "[join $lines \n]\n"
}

# The timer writes its name in a comment on the first line of each view,
# which the banner replaces
proc without_first_line {text} {
    regsub {^(#|/\*)[^\n]*\n} $text {} text
    return $text
}

# Constraints as the timer writes them, one command a line
proc sdc_commands {file} {
    set commands {}
    set command ""
    foreach line [split [read_text $file] \n] {
        if {[string index $line end] eq "\\"} {
            append command "[string trim [string range $line 0 end-1]] "
            continue
        }
        append command [string trim $line]
        if {$command ne "" && ![string match #* $command]} {
            lappend commands $command
        }
        set command ""
    }
    return $commands
}

# Ports whose bound leaves clock latency out (the resets)
proc latency_free_ports {commands} {
    set ports {}
    foreach command $commands {
        if {[regexp {^set_max_delay -ignore_clock_latency -from (.*) \S+$} $command -> from]} {
            lappend ports {*}[regexp -all -inline {get_ports \{([^\}]+)\}} $from]
        }
    }
    return [lsort -unique [lmap {match port} $ports {set port}]]
}

# The derate of every cell and wire, early and late
proc design_derates {commands} {
    set derates {}
    foreach command $commands {
        if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $command -> side value]} {
            dict set derates $side $value
        }
    }
    if {[dict size $derates] != 2} {
        error "no design-wide early and late derate among the constraints"
    }
    return $derates
}

# =============================================================================
# Views and database
# =============================================================================

# A model written with both corners loaded took part of its fast clock to
# output tables from the slow corner, which hides hold misses at the top,
# so a model session reads its own corner alone. The constraints session
# reads all three to measure the clock arrival at each.
switch -- $view {
    lib {
        foreach lef [concat [list $tech_lef] $cell_lefs] {
            read_lef $lef
        }
        foreach lib [concat [list $kit(lib,[dict get $corner_roles $corner])] $kit(macro_lib)] {
            read_liberty $lib
        }
    }
    sdc {
        define_corners {*}[dict keys $corner_roles]
        foreach lef [concat [list $tech_lef] $cell_lefs] {
            read_lef $lef
        }
        dict for {name role} $corner_roles {
            foreach lib [concat [list $kit(lib,$role)] $kit(macro_lib)] {
                read_liberty -corner $name $lib
            }
        }
    }
    default {
        read_views
    }
}
read_db $final_dir/$design.odb

# =============================================================================
# Abstract
# =============================================================================

# Every layer up to met4 is blocked over the whole die, so the top routes
# round the block and reaches it only at its pins. The writer blocks met5 as
# well and gives the supplies only the ends of their straps, so the straps
# are put back whole as the supply pins and met5 is left open between them.
proc strap_rects {net_name layer_name} {
    set block [ord::get_db_block]
    set scale [$block getDefUnits]
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend rects [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $rects] == 0} {
        error "$net_name has no strap on $layer_name"
    }
    return [lmap rect [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $rects]]] {
        lassign $rect y0 x0 x1 y1
        format "        RECT  %g %g %g %g ;" {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $scale}}]
    }]
}

if {$view eq "lef"} {
    set supply_layer met5
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef.raw
    set text [without_first_line [read_text $handoff_dir/$design.lef.raw]]

    foreach net [list $power_net $ground_net] {
        set port "    PORT\n      LAYER $supply_layer ;\n[join [strap_rects $net $supply_layer] \n]\n    END\n"
        if {![regsub "(\n  PIN $net\n(?:    \[A-Z]\[^\n]*\n)*?)    PORT\n.*?\n  END $net\n" $text \
                  "\\1${port}  END $net\n" text]} {
            error "the abstract has no pin $net"
        }
    }
    if {![regsub "\n    LAYER $supply_layer ;\n(     RECT \[^\n]*\n)+" $text "\n" text]} {
        error "the abstract has no $supply_layer obstruction to take out"
    }

    write_text $handoff_dir/$design.lef \
        "[view_banner # # {} $design.lef {Abstract of the routed htt_tunnel} \
              {Generated by make handoff from the routed layout. Do not edit.}]$text"
    file delete $handoff_dir/$design.lef.raw
}

# =============================================================================
# Netlist
# =============================================================================

if {$view eq "netlist"} {
    write_verilog -remove_cells [physical_only_masters] $handoff_dir/$design.v
}

# =============================================================================
# Parasitics
# =============================================================================

if {$view eq "spef"} {
    extract_parasitics -ext_model_file $kit(rc_rules,[dict get $corner_roles $corner])
    write_spef $handoff_dir/${design}_$corner.spef
}

# =============================================================================
# Timing model
# =============================================================================

# Timing groups of each pin of a model, by pin name
proc pin_groups {text} {
    set groups {}
    set starts [regexp -all -indices -inline -line {^    pin\("([^"]+)"\) \{$} $text]
    foreach {whole name} $starts {
        set pin [string range $text {*}$name]
        set end [string first "\n    \}\n" $text [lindex $whole 1]]
        dict set groups $pin [list [lindex $whole 0] [expr {$end + 6}]]
    }
    return $groups
}

# Table templates of a model, by name
proc table_templates {text} {
    set templates [dict create]
    foreach {block name} [regexp -all -inline {\n  lu_table_template\(([A-Za-z0-9_]+)\) \{\n(?:    [^\n]*\n)*  \}} $text] {
        dict set templates $name [string range $block 1 end]
    }
    return $templates
}

if {$view eq "lib"} {
    set library ${design}_${mode}_$corner
    set ::clock_tree_built 1
    read_sdc $view_sdc
    read_spef $handoff_dir/${design}_$corner.spef
    write_timing_model -library_name $library -cell_name $design $handoff_dir/$library.lib.raw

    write_sdc $handoff_dir/$library.sdc.raw
    set commands [sdc_commands $handoff_dir/$library.sdc.raw]
    set derates [design_derates $commands]

    # The resets are bounded from the pin with clock latency left out, but
    # the writer counts the latency of the capture clock into their arcs, so
    # a top could not leave it out. Their arcs come from the same layout
    # timed with ideal clocks, where that latency is zero. Each ideal clock
    # keeps its transition at the reset registers, because a sharper edge
    # lengthens their recovery time (by 0.05 ns at ss).
    set resets [latency_free_ports $commands]
    set transitions [dict create]
    if {[llength $resets] > 0} {
        foreach path_end [find_timing_paths -from [get_ports $resets] -path_delay max \
                              -group_path_count 100 -endpoint_path_count 1] {
            set clock_path [$path_end target_clk_path]
            if {$clock_path eq "NULL"} {
                continue
            }
            set clock [get_name [$path_end target_clk]]
            set slew [get_property [$clock_path pin] slew_max]
            if {![dict exists $transitions $clock] || $slew > [dict get $transitions $clock]} {
                dict set transitions $clock $slew
            }
        }
    }
    unset_propagated_clock [all_clocks]
    dict for {clock slew} $transitions {
        set_clock_transition $slew [get_clocks $clock]
    }
    write_timing_model -library_name $library -cell_name $design $handoff_dir/$library.ideal.raw

    # Table templates are numbered afresh in each file, so those of the
    # ideal model come along under names of their own
    set text [without_first_line [read_text $handoff_dir/$library.lib.raw]]
    set ideal [read_text $handoff_dir/$library.ideal.raw]
    set ideal_pins [pin_groups $ideal]
    set ideal_templates [table_templates $ideal]
    set definitions {}
    foreach port [lsort -decreasing $resets] {
        set pins [pin_groups $text]
        if {![dict exists $pins $port] || ![dict exists $ideal_pins $port]} {
            error "$port is no pin of the model"
        }
        set group [string range $ideal {*}[dict get $ideal_pins $port]]
        foreach {match name} [regexp -all -inline {\((template_[0-9]+)\) \{} $group] {
            if {![dict exists $ideal_templates $name]} {
                error "the ideal model has no template $name"
            }
            set definitions [lsort -unique [lappend definitions \
                                 [string map [list "($name)" "(ideal_$name)"] [dict get $ideal_templates $name]]]]
        }
        regsub -all {\((template_[0-9]+)\)(?= \{)} $group {(ideal_\1)} group
        set text [string replace $text {*}[dict get $pins $port] $group]
    }
    if {[llength $definitions] > 0} {
        set at [string first "\n  cell (" $text]
        set text [string replace $text $at $at "\n[join $definitions \n]\n"]
    }
    regsub {\n *comment : "";\n *\/\* Early times stand in the groups with an sdf_cond\. \*\/\n} $text \
        "\n  comment : \"Generated by make handoff\";\n" text

    set late  [format %.0f [expr {100 * ([dict get $derates late] - 1)}]]
    set early [format %.0f [expr {100 * (1 - [dict get $derates early])}]]
    set notes "Generated by make handoff from the routed layout. Do not edit.

Setup, hold and clock tree arcs carry the block's derates. Clock-to-output
arcs carry none: time this cell with ${late}% late and ${early}% early on cell
delays, as ${design}_$mode.sdc sets. The arcs of [join $resets { and }] count no
clock latency, for the bound that ${design}_$mode.sdc gives them. Early
delays stand in the timing groups with an sdf_cond."
    write_text $handoff_dir/$library.lib \
        "[view_banner /* { *} */ $library.lib "Timing model of htt_tunnel, $mode mode, $corner" $notes]$text"
    file delete $handoff_dir/$library.lib.raw $handoff_dir/$library.ideal.raw $handoff_dir/$library.sdc.raw
}

# =============================================================================
# Constraints
# =============================================================================

# Commands in the given order of their names, then by their text
proc compare_commands {order first second} {
    set rank [expr {[lsearch $order [lindex [split $first] 0]] - [lsearch $order [lindex [split $second] 0]]}]
    return [expr {$rank != 0 ? $rank : [string compare $first $second]}]
}

# Words joined in lines of about 100 characters, continued with a backslash
proc wrap_words {words} {
    set lines {}
    set line ""
    foreach word $words {
        if {$line ne "" && [string length "$line $word"] > 96} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines " \\\n    "]
}

# The block's constraints count port budgets from a register near the mean
# clock arrival. In their place, a virtual clock for each clock stands for
# the registers outside, with that mean arrival, by corner, as its source
# latency and the design derates as its early and late spread. The resets
# stay on the clocks themselves, whose arrival at the port is zero: the
# open timer counts a virtual clock's latency into a bound that leaves clock
# latency out, and the router does not. The writer's lines are otherwise
# kept, with the outside clocks added to each exception between clocks.
proc handoff_sdc {commands arrivals derates} {
    set clocks {}
    set head {}
    set ports [dict create]
    set body {}
    foreach command $commands {
        if {[string match current_design* $command]} {
            continue
        }
        if {[regexp {^create_clock -name (\S+) (.*) \[get_ports \{\S+\}\]$} $command -> clock options]} {
            lappend clocks $clock
            lappend head $command "create_clock -name ${clock}_outside $options"
            continue
        }
        if {[regexp {^set_clock_uncertainty (.*) (\S+)$} $command -> options clock] && $clock in $clocks} {
            lappend head $command "set_clock_uncertainty $options ${clock}_outside"
            continue
        }
        if {[string match set_propagated_clock* $command]} {
            lappend head $command
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_load) (.*) \[get_ports \{([^\}]+)\}\]$} \
                 $command -> name options port]} {
            regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $options {} options
            if {$port ni [latency_free_ports $commands]} {
                regsub {\-clock \[get_clocks \{(\S+)\}\]} $options {-clock [get_clocks {\1_outside}]} options
            }
            regsub { -input_transition_rise \S+ -input_transition_fall \S+} $options {} options
            regsub {\-library \S+ } $options {} options
            dict lappend ports "$name $options" $port
            continue
        }
        if {[regexp {^set_timing_derate (.*) \[get_lib_cells \{[^/]+/([^\}]+)\}\]$} $command -> options cell]} {
            lappend body "foreach cell \[get_lib_cells -quiet */$cell\] { set_timing_derate $options \$cell }"
            continue
        }
        # An exception that names pins inside the block covers paths between
        # its own registers, which a top never times through the model.
        if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $command]
            && [regexp {get_(pins|cells|nets)} $command]} {
            continue
        }
        if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $command]} {
            regsub -all {\[get_clocks \{(\S+)\}\]} $command {[get_clocks {\1 \1_outside}]} command
        }
        lappend body $command
    }

    set table [join [dict values [dict map {name values} $arrivals {
        format "    %s {%s}" $name [join [lmap {clock value} $values {format "%s %.4f" $clock $value}]]
    }]] \n]
    set outside [string map [list @TABLE@ $table @EARLY@ [dict get $derates early] @LATE@ [dict get $derates late]] {
# Registers outside the block, clocked at the mean arrival at the block's
# registers in ns, by corner, with the corner taken from the views loaded
set outside_arrival {
@TABLE@
}
set outside_corner {}
foreach {name arrival} $outside_arrival {
    if {[llength [get_libs -quiet *$name]] > 0} {
        lappend outside_corner $name
    }
}
if {[llength $outside_corner] != 1} {
    error "load the views of exactly one of the corners [dict keys $outside_arrival]"
}
foreach {clock arrival} [dict get $outside_arrival $outside_corner] {
    set_clock_latency -source -min [expr {@EARLY@ * $arrival}] [get_clocks ${clock}_outside]
    set_clock_latency -source -max [expr {@LATE@ * $arrival}] [get_clocks ${clock}_outside]
}
}]

    set lines [list {# Clocks} {*}$head {*}[split [string trim $outside \n] \n] {} {# Drive, load and port budgets}]
    set order {set_driving_cell set_load set_input_delay set_output_delay}
    foreach key [lsort -command [list compare_commands $order] [dict keys $ports]] {
        lappend lines "$key \[get_ports \{[wrap_words [lsort -dictionary [dict get $ports $key]]]\}\]"
    }
    lappend lines {} {# Mode, exceptions, derates and limits}
    foreach command $body {
        if {$command ni $lines} {
            lappend lines $command
        }
    }
    foreach line $lines {
        if {[regexp {get_(pins|cells|nets)} $line]} {
            error "a hand-off constraint names a pin, cell or net inside the block: $line"
        }
    }
    return "[join $lines \n]\n"
}

if {$view eq "sdc"} {
    dict for {name role} $corner_roles {
        read_spef -corner $name $handoff_dir/${design}_$name.spef
    }
    set ::clock_tree_built 1
    read_sdc $view_sdc
    write_sdc $handoff_dir/${design}_$mode.sdc.raw
    set commands [sdc_commands $handoff_dir/${design}_$mode.sdc.raw]

    set arrivals {}
    foreach name [dict keys $corner_roles] {
        foreach clock [all_clocks] {
            dict set arrivals $name [get_name $clock] [mean_clock_arrival [get_name $clock] $name]
        }
    }

    write_text $handoff_dir/${design}_$mode.sdc \
        "[view_banner # # {} ${design}_$mode.sdc "Interface constraints of htt_tunnel, $mode mode" \
              {Generated by make handoff from the routed layout. Do not edit.}]\n[handoff_sdc $commands $arrivals [design_derates $commands]]"
    file delete $handoff_dir/${design}_$mode.sdc.raw
}
