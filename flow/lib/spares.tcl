# Spare-cell groups for metal-only ECOs: settings, placement and checks, shared by the tile and the top

# Settings
set spare_prefix spare_
# Largest Manhattan distance (um) from a placeable site to the centre of the nearest group
set spare_distance 45.0
# Grid pitch (um), kept under spare_distance so that a grid point can move a little and still cover its square
set spare_pitch 40.0
# Widest line of a group (um): narrower than the top's strips beside the tiles
set spare_line_width 2.7
# One set: kind, master, count. A group holds whole sets, each with its own tie cells.
set spare_set {
    inv1 INVx1_ASAP7_75t_L 2
    inv2 INVx2_ASAP7_75t_L 1
    buf2 BUFx2_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    mux AO22x1_ASAP7_75t_L 1
    muxsel INVx1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
    sdfh SDFHx1_ASAP7_75t_L 2
    tielo TIELOx1_ASAP7_75t_L 1
    tiehi TIEHIx1_ASAP7_75t_L 1
}
# Sets in a group, by block
set spare_sets {edgecheck_tile 4 edgecheck 1}

proc spare_sets_of {block} {
    set name [$block getName]
    if {![dict exists $::spare_sets $name]} { error "spares: no group size for block $name" }
    return [dict get $::spare_sets $name]
}

proc spare_row_height {} {
    [[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight
}

proc spare_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Area (um2) of one set
proc spare_set_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach {kind master count} $::spare_set {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "spares: no master $master" }
        set area [expr {$area + $count * [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
    }
    return $area
}

# Groups of the regular grid over a core of the given size (um)
proc spare_grid_size {width height} {
    list [expr {int(ceil($width / $::spare_pitch))}] [expr {int(ceil($height / $::spare_pitch))}]
}

proc is_spare {inst} {
    string match ${::spare_prefix}* [$inst getName]
}

# Group index of a spare instance or net name, or "" for another name
proc spare_group_of {name} {
    if {[regexp "^[string map {_ \\_} $::spare_prefix]g(\[0-9\]+)_" $name -> group]} { return [scan $group %d] }
    return ""
}

# Placeable rows
# Rows that share a y form one level. Each level holds its row segments and its free intervals, in dbu, after every
# placed instance (taps, endcaps, macros with their halos) and every placement blockage is taken out.
proc spare_levels {block {with_free 1}} {
    set levels {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set result {}
    foreach y [lsort -integer [dict keys $levels]] {
        dict set result $y [dict create segments [dict get $levels $y] free {}]
    }
    if {!$with_free} { return $result }

    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        lappend taken [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Taken boxes by level
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set first [lindex [dict keys $result] 0]
    set cuts {}
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        set low [expr {int(floor(double($y0 - $first) / $row_height))}]
        set high [expr {int(ceil(double($y1 - $first) / $row_height))}]
        for {set k $low} {$k < $high} {incr k} {
            set y [expr {$first + $k * $row_height}]
            if {[dict exists $result $y]} { dict lappend cuts $y [list $x0 $x1] }
        }
    }
    dict for {y level} $result {
        set free {}
        foreach segment [dict get $level segments] {
            lassign $segment a b
            lappend free [list $a $b]
        }
        if {[dict exists $cuts $y]} {
            foreach cut [dict get $cuts $y] { set free [spare_cut $free $cut] }
        }
        dict set result $y free [lsort -integer -index 0 $free]
    }
    return $result
}

proc spare_is_output {term} {
    expr {[[$term getMTerm] getIoType] eq "OUTPUT"}
}

proc spare_is_input {term} {
    expr {[[$term getMTerm] getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}}
}

# Free intervals less one cut
proc spare_cut {free cut} {
    lassign $cut c0 c1
    set result {}
    foreach interval $free {
        lassign $interval a b
        if {$c1 <= $a || $c0 >= $b} {
            lappend result $interval
            continue
        }
        if {$c0 > $a} { lappend result [list $a $c0] }
        if {$c1 < $b} { lappend result [list $c1 $b] }
    }
    return $result
}

# Lines of a group: masters packed first-fit by decreasing width into lines no wider than spare_line_width
proc spare_lines {block sets} {
    set db [ord::get_db]
    set limit [ord::microns_to_dbu $::spare_line_width]
    set cells {}
    for {set set 1} {$set <= $sets} {incr set} {
        foreach {kind master count} $::spare_set {
            for {set copy 0} {$copy < $count} {incr copy} {
                lappend cells [list [[$db findMaster $master] getWidth] $kind $master $set]
            }
        }
    }
    set lines {}
    set widths {}
    foreach cell [lsort -integer -decreasing -index 0 $cells] {
        set width [lindex $cell 0]
        set placed 0
        for {set line 0} {$line < [llength $lines]} {incr line} {
            if {[lindex $widths $line] + $width <= $limit} {
                lset lines $line [concat [lindex $lines $line] [list $cell]]
                lset widths $line [expr {[lindex $widths $line] + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend lines [list $cell]
            lappend widths $width
        }
    }
    return [list $lines $widths]
}

# Feasible starts [lo hi] for an x0 such that [x0, x0 + width] lies in one free interval
proc spare_starts {free width} {
    set result {}
    foreach interval $free {
        lassign $interval a b
        if {$b - $a >= $width} { lappend result [list $a [expr {$b - $width}]] }
    }
    return $result
}

proc spare_intersect {first second} {
    set result {}
    foreach one $first {
        lassign $one a b
        foreach two $second {
            lassign $two c d
            set lo [expr {max($a, $c)}]
            set hi [expr {min($b, $d)}]
            if {$lo <= $hi} { lappend result [list $lo $hi] }
        }
    }
    return $result
}

# Nearest spot for a group of the given line widths to a target (dbu): {cost level_index x0} or "" if none within
# the search radius. The lines stand on consecutive levels, left-aligned at x0 on the site grid.
proc spare_spot {levels ys widths tx ty site origin radius} {
    set row_height [spare_row_height]
    set count [llength $widths]
    set span [tcl::mathfunc::max {*}$widths]
    set best ""
    set order {}
    for {set index 0} {$index + $count <= [llength $ys]} {incr index} {
        set centre_y [expr {[lindex $ys $index] + $count * $row_height / 2.0}]
        lappend order [list [expr {abs($centre_y - $ty)}] $index $centre_y]
    }
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry dy index centre_y
        if {$dy > $radius || ($best ne "" && $dy >= [lindex $best 0])} break
        set starts {{-1e18 1e18}}
        for {set line 0} {$line < $count} {incr line} {
            set y [lindex $ys [expr {$index + $line}]]
            if {$line > 0 && $y != [lindex $ys [expr {$index + $line - 1}]] + $row_height} {
                set starts {}
                break
            }
            set starts [spare_intersect $starts [spare_starts [dict get $levels $y free] [lindex $widths $line]]]
            if {![llength $starts]} break
        }
        set wanted [expr {$tx - $span / 2.0}]
        foreach range $starts {
            lassign $range lo hi
            set lo [expr {$origin + int(ceil(($lo - $origin) / double($site))) * $site}]
            set hi [expr {$origin + int(floor(($hi - $origin) / double($site))) * $site}]
            if {$lo > $hi} continue
            set x [expr {max($lo, min($hi, $origin + round(($wanted - $origin) / double($site)) * $site))}]
            set cost [expr {abs($x + $span / 2.0 - $tx) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
        }
    }
    return $best
}

# Largest distance from a placeable point to the nearest group centre
# Each level is sampled on a 1 um lattice over the core, at the level's mid-height, and only lattice points inside
# a row segment count. The distance to the groups along a level is a 1-D L1 distance transform, seeded exactly at
# the lattice points either side of each group. Returns {distance x y} in um, and with a bound also the points
# farther than it, as a list of {x y}.
proc spare_worst_point {block levels centres {bound ""}} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set x0 [expr {double([$core xMin]) / $dbu}]
    set points [expr {int(floor(([$core xMax] - [$core xMin]) / double($dbu))) + 1}]
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    set worst [list -1.0 0 0]
    set far {}
    if {![llength $centres]} { return [list 1e9 $x0 0 {}] }
    dict for {y level} $levels {
        set ym [expr {double($y) / $dbu + $row_height / 2}]
        set field [lrepeat $points 1e18]
        foreach centre $centres {
            lassign $centre cx cy
            set dy [expr {abs($ym - $cy)}]
            set k [expr {int(floor($cx - $x0))}]
            foreach index [list $k [expr {$k + 1}]] {
                if {$index < 0 || $index >= $points} continue
                set value [expr {$dy + abs($x0 + $index - $cx)}]
                if {$value < [lindex $field $index]} { lset field $index $value }
            }
        }
        for {set index 1} {$index < $points} {incr index} {
            set value [expr {[lindex $field [expr {$index - 1}]] + 1.0}]
            if {$value < [lindex $field $index]} { lset field $index $value }
        }
        for {set index [expr {$points - 2}]} {$index >= 0} {incr index -1} {
            set value [expr {[lindex $field [expr {$index + 1}]] + 1.0}]
            if {$value < [lindex $field $index]} { lset field $index $value }
        }
        foreach segment [dict get $level segments] {
            lassign $segment a b
            set first [expr {int(ceil(double($a) / $dbu - $x0))}]
            set last [expr {int(floor(double($b) / $dbu - $x0))}]
            for {set index $first} {$index <= $last && $index < $points} {incr index} {
                if {$index < 0} continue
                set value [lindex $field $index]
                if {$value > [lindex $worst 0]} { set worst [list $value [expr {$x0 + $index}] $ym] }
                if {$bound ne "" && $value > $bound} { lappend far [list [expr {$x0 + $index}] $ym] }
            }
        }
    }
    return [concat $worst [list $far]]
}

# Group centres (um) from the placed spare instances, by group index
proc spare_centres {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        set group [spare_group_of [$inst getName]]
        if {$group eq "" || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres {}
    dict for {group box} $boxes {
        lassign $box x0 y0 x1 y1
        dict set centres $group [list [spare_um [expr {($x0 + $x1) / 2.0}]] [spare_um [expr {($y0 + $y1) / 2.0}]]]
    }
    return $centres
}

# Distance (um) from a point to the centre of a group at a spot
proc spare_spot_distance {spot ys widths x y} {
    lassign $spot cost index x0
    set row_height [spare_row_height]
    set gx [spare_um [expr {$x0 + [tcl::mathfunc::max {*}$widths] / 2.0}]]
    set gy [spare_um [expr {[lindex $ys $index] + [llength $widths] * $row_height / 2.0}]]
    expr {abs($gx - $x) + abs($gy - $y)}
}

# Makes one group at a spot and marks its lines taken
proc spare_make_group {block group lines widths spot ys levels_name} {
    upvar 1 $levels_name levels
    set db [ord::get_db]
    lassign $spot cost index x0
    set name [format "%sg%02d" $::spare_prefix $group]
    set nets {}
    set counts {}
    set insts {}
    set line 0
    foreach cells $lines {
        set y [lindex $ys [expr {$index + $line}]]
        set orient ""
        foreach segment [dict get $levels $y segments] {
            lassign $segment a b row_orient
            if {$x0 >= $a && $x0 < $b} { set orient $row_orient }
        }
        set x $x0
        foreach cell $cells {
            lassign $cell width kind master set
            dict incr counts $kind
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_[dict get $counts $kind]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend insts [list $inst $kind $set]
            set x [expr {$x + $width}]
        }
        dict set levels $y free [spare_cut [dict get $levels $y free] [list $x0 [expr {$x0 + [lindex $widths $line]}]]]
        incr line
    }

    # Ties: every input of a set on its own TIELO, outputs open
    foreach entry $insts {
        lassign $entry inst kind set
        if {$kind ne "tielo"} continue
        set net [odb::dbNet_create $block ${name}_lo_$set]
        $net setSigType SIGNAL
        [lindex [lmap term [$inst getITerms] { expr {[spare_is_output $term] ? $term : [continue]} }] 0] connect $net
        dict set nets $set $net
    }
    foreach entry $insts {
        lassign $entry inst kind set
        foreach term [$inst getITerms] {
            if {![spare_is_input $term]} continue
            $term connect [dict get $nets $set]
        }
    }

    # Kept from repair, sizing and leakage recovery. A metal-only ECO clears this on the cells that it uses.
    foreach entry $insts { [lindex $entry 0] setDoNotTouch 1 }
    dict for {set net} $nets { $net setDoNotTouch 1 }
    return [llength $insts]
}

# place_spares: the grid, then groups where coverage is short. Writes the groups to REPORT.
proc place_spares {report} {
    set block [ord::get_db_block]
    set sets [spare_sets_of $block]
    lassign [spare_lines $block $sets] lines widths
    set levels [spare_levels $block]
    set ys [lsort -integer [dict keys $levels]]
    set row [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set origin [expr {[lindex [$row getOrigin] 0] % $site}]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [ord::microns_to_dbu $::spare_pitch]
    set reach [ord::microns_to_dbu $::spare_distance]

    # Regular grid
    # A point whose nearest spot lies more than a quarter pitch off stands over a macro or tile and is dropped, as
    # is one that lands within half a pitch of a group already placed. Moved to the edge of the spine or into a
    # channel, such points had doubled the top's groups.
    lassign [spare_grid_size [spare_um [$core dx]] [spare_um [$core dy]]] columns rows
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $rows}]
    set group 0
    set cells 0
    set placed {}
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set tx [expr {[$core xMin] + ($i + 0.5) * $step_x}]
            set ty [expr {[$core yMin] + ($j + 0.5) * $step_y}]
            set spot [spare_spot $levels $ys $widths $tx $ty $site $origin [expr {$pitch / 4.0}]]
            if {$spot eq "" || [lindex $spot 0] > $pitch / 4.0} continue
            lassign $spot cost index x
            set gx [expr {$x + [tcl::mathfunc::max {*}$widths] / 2.0}]
            set gy [expr {[lindex $ys $index] + [llength $widths] * [spare_row_height] / 2.0}]
            set near 0
            foreach other $placed {
                if {abs([lindex $other 0] - $gx) + abs([lindex $other 1] - $gy) < $pitch / 2.0} { set near 1 }
            }
            if {$near} continue
            incr cells [spare_make_group $block $group $lines $widths $spot $ys levels]
            lappend placed [list $gx $gy]
            incr group
        }
    }
    set grid_groups $group

    # Coverage
    # Each added group stands within 0.9 D of the farthest point, which leaves room for the far corner of a channel
    # as wide as the top's. Its spot is chosen among those nearest to a few points moved off the farthest one
    # (towards its nearest group and along the axes, by up to 0.95 D) as the one that covers the most of the points
    # still too far. A channel's far end so gets a group that reaches as far up the channel as it can, and a narrow
    # column between macros one group beside it.
    for {set round 0} {$round < 200} {incr round} {
        set centres [dict values [spare_centres $block]]
        lassign [spare_worst_point $block $levels $centres $::spare_distance] distance px py far
        if {$distance <= $::spare_distance} break
        set targets [list [list $px $py]]
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set d [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d $cx $cy] }
        }
        foreach share {0.5 0.8 0.95} {
            set shift [expr {$share * $::spare_distance}]
            foreach direction {{1 0} {-1 0} {0 1} {0 -1}} {
                lassign $direction ux uy
                lappend targets [list [expr {$px + $ux * $shift}] [expr {$py + $uy * $shift}]]
            }
            if {$nearest ne ""} {
                lassign $nearest d cx cy
                set fraction [expr {min($shift, $d / 2.0) / $d}]
                lappend targets [list [expr {$px + ($cx - $px) * $fraction}] [expr {$py + ($cy - $py) * $fraction}]]
            }
        }
        set best ""
        foreach target $targets {
            lassign $target tx ty
            set spot [spare_spot $levels $ys $widths [expr {$tx * $dbu}] [expr {$ty * $dbu}] $site $origin $reach]
            if {$spot eq "" || [spare_spot_distance $spot $ys $widths $px $py] > 0.9 * $::spare_distance} continue
            set covered 0
            foreach point $far {
                lassign $point fx fy
                if {[spare_spot_distance $spot $ys $widths $fx $fy] <= $::spare_distance} { incr covered }
            }
            if {$best eq "" || $covered > [lindex $best 0]} { set best [list $covered $spot] }
        }
        if {$best eq ""} {
            error [format "spares: no spot for a group within %.1f um of (%.2f, %.2f)" $::spare_distance $px $py]
        }
        lassign $best covered spot
        puts [format "spares: g%02d for (%.1f, %.1f), %.1f um from a group, covers %d of %d points too far" $group \
            $px $py $distance $covered [llength $far]]
        incr cells [spare_make_group $block $group $lines $widths $spot $ys levels]
        incr group
    }
    lassign [spare_worst_point $block $levels [dict values [spare_centres $block]]] distance px py
    if {$distance > $::spare_distance} {
        error [format "spares: (%.1f, %.1f) is still %.1f um from a group" $px $py $distance]
    }

    # Record
    set area [expr {$group * $sets * [spare_set_area]}]
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel "# group x_um y_um"
    dict for {index centre} [spare_centres $block] {
        puts $channel [format "%d %.3f %.3f" $index {*}$centre]
    }
    close $channel
    puts [format "spares: %d groups (%d on the grid, %d for coverage), %d cells, %.1f um2, farthest site %.1f um at (%.1f, %.1f)" \
        $group $grid_groups [expr {$group - $grid_groups}] $cells $area $distance $px $py]
    return $area
}

# Problems with the spares of a placed or final design: groups, placement against the floorplan's record, mix,
# ties, area and coverage. Returns a dict of check name to a list of problems, and the figures under summary.
proc spare_problems {block record} {
    set sets [spare_sets_of $block]
    set wanted {}
    foreach {kind master count} $::spare_set {
        dict set wanted $kind [list $master [expr {$count * $sets}]]
    }
    set groups {}
    set problems [dict create groups {} placed {} mix {} ties {} coverage {} area {}]
    set recorded {}
    if {![file readable $record]} {
        dict lappend problems placed "no record $record"
    } else {
        set channel [open $record]
        while {[gets $channel line] >= 0} {
            if {[string match #* $line]} continue
            if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} {
                dict lappend problems placed "$record: cannot read '$line'"
                continue
            }
            dict set recorded [lindex $line 0] [lrange $line 1 2]
        }
        close $channel
        if {![dict size $recorded]} { dict lappend problems placed "$record lists no group" }
    }
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        set name [$inst getName]
        if {![regexp "^[string map {_ \\_} $::spare_prefix]g(\[0-9\]+)_(\[a-z0-9\]+)_(\[0-9\]+)\$" $name -> group kind copy]} {
            dict lappend problems groups "$name is not named as a spare of a group"
            continue
        }
        set group [scan $group %d]
        dict lappend groups $group [list $inst $kind]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            dict lappend problems placed "$name is [$inst getPlacementStatus], not FIXED"
        }
    }
    if {![dict size $groups]} { dict lappend problems groups "no spare groups" }

    # Groups where the floorplan put them
    set centres [spare_centres $block]
    dict for {group centre} $recorded {
        if {![dict exists $centres $group]} {
            dict lappend problems groups [format "group g%02d is missing" $group]
            continue
        }
        lassign $centre x y
        lassign [dict get $centres $group] cx cy
        if {abs($cx - $x) > 0.002 || abs($cy - $y) > 0.002} {
            dict lappend problems placed [format "group g%02d stands at (%.3f, %.3f), not (%.3f, %.3f)" $group $cx $cy $x $y]
        }
    }
    dict for {group centre} $centres {
        if {![dict exists $recorded $group]} { dict lappend problems groups [format "group g%02d is not in the record" $group] }
    }

    # Mix and ties
    dict for {group members} $groups {
        set label [format "g%02d" $group]
        set counts {}
        set tie_nets {}
        foreach member $members {
            lassign $member inst kind
            if {![dict exists $wanted $kind]} {
                dict lappend problems mix "[$inst getName] is of no kind in the mix"
                continue
            }
            dict incr counts $kind
            if {[[$inst getMaster] getName] ne [lindex [dict get $wanted $kind] 0]} {
                dict lappend problems mix "[$inst getName] is [[$inst getMaster] getName]"
            }
            if {$kind eq "tielo"} {
                foreach term [$inst getITerms] {
                    if {[spare_is_output $term] && [$term getNet] ne "NULL"} { dict set tie_nets [[$term getNet] getName] 1 }
                }
            }
        }
        dict for {kind entry} $wanted {
            set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            if {$have != [lindex $entry 1]} { dict lappend problems mix "$label has $have $kind, not [lindex $entry 1]" }
        }
        foreach member $members {
            lassign $member inst kind
            foreach term [$inst getITerms] {
                if {[$term getSigType] in {POWER GROUND}} continue
                set net [$term getNet]
                set pin [$inst getName]/[[$term getMTerm] getName]
                if {[spare_is_output $term]} {
                    if {$kind eq "tielo"} {
                        if {$net eq "NULL"} {
                            dict lappend problems ties "$pin drives nothing"
                            continue
                        }
                        if {[spare_group_of [$net getName]] ne $group} { dict lappend problems ties "$pin drives [$net getName]" }
                        foreach load [$net getITerms] {
                            if {[spare_is_output $load]} continue
                            if {[spare_group_of [[$load getInst] getName]] ne $group} {
                                dict lappend problems ties "[$net getName] reaches [[$load getInst] getName]"
                            }
                        }
                        if {[llength [$net getBTerms]]} { dict lappend problems ties "[$net getName] reaches a port" }
                    } elseif {$net ne "NULL"} {
                        dict lappend problems ties "$pin drives [$net getName]"
                    }
                } elseif {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
                    dict lappend problems ties "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie net of $label"
                }
            }
        }
    }

    # Area
    set cell_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[is_spare $inst]} { set spare_area [expr {$spare_area + $area}] }
    }
    set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0}]
    if {$share > 2.0} { dict lappend problems area [format "spares are %.2f%% of the cell area" $share] }

    # Coverage
    set levels [spare_levels $block 0]
    lassign [spare_worst_point $block $levels [dict values $centres]] distance px py
    if {$distance > $::spare_distance} {
        dict lappend problems coverage [format "(%.1f, %.1f) is %.1f um from the nearest group" $px $py $distance]
    }
    dict set problems summary [list [dict size $groups] $spare_area $share $distance $px $py]
    return $problems
}

# Fails a stage whose database has lost a spare's or a tie net's dont_touch, which DEF does not carry
proc spare_dont_touch_held {block} {
    set insts 0
    set nets 0
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        if {![$inst isDoNotTouch]} { error "spares: [$inst getName] has lost its dont_touch" }
        incr insts
    }
    foreach net [$block getNets] {
        if {![string match ${::spare_prefix}* [$net getName]]} continue
        if {![$net isDoNotTouch]} { error "spares: net [$net getName] has lost its dont_touch" }
        incr nets
    }
    if {!$insts} { error "spares: the design holds no spare cells" }
    puts "spares: $insts cells and $nets tie nets still dont_touch"
}
