# ----------------------------------------------------------------------------
# eco_pins.tcl : nets and pins by name, and where a net's wires meet a pin
# ----------------------------------------------------------------------------
# Sourced by eco_route_step.tcl and scripts/analysis/pin_contacts.tcl, with
# a block loaded and its handle in the global variable block.

# A name from the router's report or log is looked up as written, then with
# its escapes taken out, then with its brackets escaped; NULL where none is
# found.
proc name_forms {name} {
    set bare [string map {\\ ""} $name]
    return [lsort -unique [list $name $bare [string map {[ \\[ ] \\]} $bare]]]
}
proc find_net_named {name} {
    global block
    foreach candidate [name_forms $name] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}
proc find_pin_named {name} {
    global block
    foreach candidate [name_forms $name] {
        set split [string last / $candidate]
        set inst  [$block findInst [string range $candidate 0 [expr {$split - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $candidate [expr {$split + 1}] end]]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
    }
    return NULL
}

# A point of an instance's master in the block's coordinates, for the
# orientations of rows
proc to_block {inst x y} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x_origin y_origin
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "eco_pins: [$inst getName] has orientation $orient"
    }
    if {$orient in {MY R180}} {
        set x [expr {[$master getWidth] - $x}]
    }
    if {$orient in {MX R180}} {
        set y [expr {[$master getHeight] - $y}]
    }
    return [list [expr {$x_origin + $x}] [expr {$y_origin + $y}]]
}

# The routing-layer shapes of an instance pin in the block's coordinates,
# as {layer xmin ymin xmax ymax}
proc pin_shapes {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x_origin y_origin
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "eco_pins: [$inst getName] has orientation $orient"
    }
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set xs [list [$box xMin] [$box xMax]]
            set ys [list [$box yMin] [$box yMax]]
            if {$orient in {MY R180}} {
                set xs [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
            }
            if {$orient in {MX R180}} {
                set ys [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
            }
            lappend shapes [list [$layer getName] \
                [expr {$x_origin + [lindex $xs 0]}] [expr {$y_origin + [lindex $ys 0]}] \
                [expr {$x_origin + [lindex $xs 1]}] [expr {$y_origin + [lindex $ys 1]}]]
        }
    }
    return $shapes
}

# The points of a net's wires, as {kind layers x y}: kind "point" for a path
# point with its layer, "via" for a via with its two metal layers.
proc wire_points {net} {
    set points {}
    if {[$net getWire] eq "NULL"} {
        return $points
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set point ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
            $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            lappend points [list point $layer {*}$point]
        } elseif {($op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA) && $point ne ""} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set top    [[$via getTopLayer] getName]
            set bottom [[$via getBottomLayer] getName]
            lappend points [list via [list $bottom $top] {*}$point]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        }
    }
    rename $decoder ""
    return $points
}

# The wire points that lie on one of the shapes given
proc contacts_on {shapes points} {
    set found {}
    foreach point $points {
        lassign $point kind layers x y
        foreach shape $shapes {
            lassign $shape name x0 y0 x1 y1
            if {$name in $layers && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend found [list $kind $name $x $y]
                break
            }
        }
    }
    return $found
}

# A pin's place, shapes and the wire points of its net that lie on them
proc write_pin_contacts {channel pin iterm} {
    set inst [$iterm getInst]
    set net  [$iterm getNet]
    puts $channel "$pin: [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient],\
        net [$net getName] of [llength [$net getITerms]] pins"
    set shapes [pin_shapes $iterm]
    foreach shape $shapes {
        puts $channel "  shape $shape"
    }
    if {[$net getWire] eq "NULL"} {
        puts $channel "  the net has no wires"
        return
    }
    foreach contact [contacts_on $shapes [wire_points $net]] {
        puts $channel "  on $contact"
    }
}

# Whether a line of the global-route grid passes through the point, or
# between it and the nearest of the access points given ({layer x y}): the
# router's windows end on those lines.
proc split_from_access {x y points} {
    global grid_x grid_y
    set nearest ""
    set best ""
    foreach point $points {
        lassign $point layer ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest [list $ax $ay]
        }
    }
    if {$nearest eq ""} {
        return 1
    }
    lassign $nearest ax ay
    foreach {low high lines} [list [expr {min($x, $ax)}] [expr {max($x, $ax)}] $grid_x \
                                   [expr {min($y, $ay)}] [expr {max($y, $ay)}] $grid_y] {
        foreach line $lines {
            if {$line > $high} {
                break
            }
            if {$line >= $low} {
                return 1
            }
        }
    }
    return 0
}

# Instance pins whose nets' wires meet one of the pin's routing-layer shapes
# at a point that is not an access point of the pin, where a line of the
# global-route grid passes through the point or between it and the pin's
# nearest access point, as a list of {pin net kind layer x y}. The access points are those that the database holds for
# the master pin, every pin-access index together, in the block's
# coordinates; the caller runs pin_access first, so that they are those of
# the design as it stands. The router, reading such a route back, takes the
# pin into the routing window that holds the point and stops with DRT-1231
# when none of the pin's access points lies in that window.
proc contacts_off_access {layers} {
    global block grid_x grid_y
    set grid [$block getGCellGrid]
    set grid_x [lsort -integer [$grid getGridX]]
    set grid_y [lsort -integer [$grid getGridY]]
    set access [dict create]
    foreach ap [$block getAccessPoints] {
        set mpin [$ap getMPin]
        if {$mpin eq "NULL"} {
            continue
        }
        set key [list [[$mpin getMaster] getName] [[$mpin getMTerm] getName]]
        dict lappend access $key [list [[$ap getLayer] getName] {*}[lrange [$ap getPoint] 0 1]]
    }
    set found {}
    set net_points [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            set shapes {}
            foreach shape [pin_shapes $iterm] {
                if {[lindex $shape 0] in $layers} {
                    lappend shapes $shape
                }
            }
            if {![llength $shapes]} {
                continue
            }
            set id [$net getId]
            if {![dict exists $net_points $id]} {
                dict set net_points $id [wire_points $net]
            }
            set points {}
            set key [list [$master getName] [[$iterm getMTerm] getName]]
            if {[dict exists $access $key]} {
                foreach point [dict get $access $key] {
                    lassign $point layer x y
                    lassign [to_block $inst $x $y] x y
                    dict set points "$layer $x $y" 1
                }
            }
            foreach contact [contacts_on $shapes [dict get $net_points $id]] {
                lassign $contact kind layer x y
                if {[dict exists $points "$layer $x $y"] || ![split_from_access $x $y [dict keys $points]]} {
                    continue
                }
                lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName] $kind $layer $x $y]
            }
        }
    }
    return $found
}
