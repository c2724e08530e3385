# Abstract, netlists and the extraction at each corner of the final database, for the SoC
source flow/libraries.tcl
set views $::env(NBIC_VIEWS)

read_db $::env(NBIC_DB)

# Abstract: outline and pins from the writer, with antenna data and obstructions of our own
set scratch $views/callao_nbic.lef.written
write_abstract_lef $scratch
set file [open $scratch]
set body [read $file]
close $file
file delete $scratch

proc microns {rect} {
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
        format %.3f [ord::dbu_to_microns $value]
    }
}

# Antenna areas of the signal pins, from flow/pin_antenna.py
set antenna {}
set file [open $::env(NBIC_ANTENNA)]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line pin direction layer gate diffusion
    dict set antenna $pin [list $direction $layer $gate $diffusion]
}
close $file

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $antenna [$bterm getName]]} {
        error "signal pin [$bterm getName] has no antenna areas in $::env(NBIC_ANTENNA)"
    }
}

# Signal layers
# Each layer is obstructed over the outline less a clearance in front of every pin on it: the pin grown by the
# spacing that the layer keeps to a wide shape, and reaching the edge that the pin sits on. odb slices a set into
# horizontal strips, which for pins on the west and east edges gives twice the rectangles that slicing the
# transposed set does, so each layer takes the slicing with fewer.
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set wide [expr {min([$die dx], [$die dy])}]
set obstruction {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set open [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set transposed [odb::newSetFromRect [$die yMin] [$die xMin] [$die yMax] [$die xMax]]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                set spacing [$layer getSpacing]
                if {[$layer hasV55SpacingRules]} {
                    set run [expr {max([$box getDX], [$box getDY]) + $spacing}]
                    set spacing [expr {max($spacing, [$layer findV55Spacing $wide $run])}]
                }
                set x0 [expr {[$box xMin] - $spacing}]
                set y0 [expr {[$box yMin] - $spacing}]
                set x1 [expr {[$box xMax] + $spacing}]
                set y1 [expr {[$box yMax] + $spacing}]
                if {$x0 - $spacing <= [$die xMin]} { set x0 [$die xMin] }
                if {$y0 - $spacing <= [$die yMin]} { set y0 [$die yMin] }
                if {$x1 + $spacing >= [$die xMax]} { set x1 [$die xMax] }
                if {$y1 + $spacing >= [$die yMax]} { set y1 [$die yMax] }
                set open [odb::subtractSet $open [odb::newSetFromRect $x0 $y0 $x1 $y1]]
                set transposed [odb::subtractSet $transposed [odb::newSetFromRect $y0 $x0 $y1 $x1]]
            }
        }
    }

    set rects [odb::getRectangles $open]
    set flipped [odb::getRectangles $transposed]
    lappend obstruction "    LAYER $name ;"
    if {[llength $flipped] < [llength $rects]} {
        foreach rect $flipped {
            lassign [microns $rect] y0 x0 y1 x1
            lappend obstruction "     RECT  $x0 $y0 $x1 $y1 ;"
        }
    } else {
        foreach rect $rects {
            lappend obstruction "     RECT  [join [microns $rect]] ;"
        }
    }
    puts "abstract: $name obstructed in [expr {min([llength $rects], [llength $flipped])}] rectangles"
}

# TopMetal1 holds the supply straps, which are the VDD and VSS pins, and the GDS's fill between them. An obstruction
# over the outline there would cover the pins too and keep the SoC from its supply connections, so the layer is
# obstructed over the outline less the straps. The obstruction reaches the straps and the outline, because the fill
# needs 3 um (TM1Fil.c) from any other TopMetal1 and a router keeps only the layer's spacing from an obstruction.
set straps {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                error "net [$net getName] has a shape on TopMetal1, which holds only the supply straps"
            }
            lappend straps [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![llength $straps]} {
    error "the database has no supply strap on TopMetal1"
}
set open [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach strap $straps {
    set open [odb::subtractSet $open $strap]
}
lappend obstruction "    LAYER TopMetal1 ;"
foreach rect [odb::getRectangles $open] {
    lappend obstruction "     RECT  [join [microns $rect]] ;"
}

# An input that reaches no gate (an unused stream bit) gets a gate area of 0, so that every signal pin states
# its antenna data
proc antenna_lines {direction layer gate diffusion} {
    set lines {}
    if {$direction eq "INPUT" || $gate > 0} {
        lappend lines "    ANTENNAGATEAREA [expr {round($gate * 1e5) / 1e5}] LAYER $layer ;"
    }
    if {$diffusion > 0} {
        lappend lines "    ANTENNADIFFAREA [expr {round($diffusion * 1e5) / 1e5}] LAYER $layer ;"
    }
    return $lines
}

# Antenna lines after each signal pin's USE, and our obstructions in place of the writer's. The writer's layers
# are the ones that the block draws on, and one that we leave open would be open to the SoC's router.
set kept {}
set pin ""
set inside 0
set replaced 0
set written 0
foreach line [split $body "\n"] {
    if {$inside} {
        if {[regexp {^  END} $line]} {
            set inside 0
            lappend kept $line
        } elseif {[regexp {^ +LAYER (\S+) ;} $line -> layer] &&
                  $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
            error "the block has shapes on $layer, which the abstract leaves open"
        }
        continue
    }
    if {[regexp {^  OBS} $line]} {
        set inside 1
        incr replaced
        lappend kept $line {*}$obstruction
        continue
    }
    regexp {^  PIN (\S+)$} $line -> pin
    lappend kept $line
    if {$line eq "    USE SIGNAL ;"} {
        lappend kept {*}[antenna_lines {*}[dict get $antenna $pin]]
        incr written
    }
}
if {$replaced != 1} {
    error "the written abstract has $replaced OBS sections, expected one"
}
if {$written != [dict size $antenna]} {
    error "antenna data went to $written signal pins of the abstract, the database has [dict size $antenna]"
}
set body [join $kept "\n"]
set file [open $views/callao_nbic.lef w]
puts $file "# callao_nbic abstract, generated by make views (flow/write_views.tcl, flow/pin_antenna.py); do not edit"
puts -nonewline $file $body
close $file
puts "abstract: antenna data on $written signal pins"

# Netlists: without supplies for timing and simulation, with supplies and every cell for LVS
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -exact [lmap term [$master getMTerms] { $term getSigType }] SIGNAL]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/callao_nbic.v
write_verilog -include_pwr_gnd $views/callao_nbic.pg.v

# Extraction at each corner's RC, scaled as the flow's own sessions read it
dict for {corner scale} $extraction_scales {
    write_scaled_extraction $::env(NBIC_SPEF) $corner $views/callao_nbic_$corner.spef
}
