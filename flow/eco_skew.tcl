# Register skew at the ECO's first pass: delay the clock branches that come early

# The design specification budgets 100 ps of register skew on clk at every corner, taken
# over the registers that are not meant to lead (the SRAM clocks and the read registers
# behind the read gates lead on purpose), as `make clock-tree` takes it. On run route-7
# the routed and extracted tree read 110.4 ps at the slow corner and 102.1 ps at the fast
# one. Its two ends are of different kinds:
# - the accumulator's sixteen gated branches come last (504 to 550 ps, slow corner), and
#   their lateness is used: the band-sum paths from the row lanes into them are the
#   design's worst setup paths (+6.7 ps at the slow corner);
# - the ingest's three gated branches and the sample port's valid and last registers come
#   first (439 to 460 ps), since their gates hang three levels below the root at the west
#   edge, where the tree stage's wire estimate read them balanced.
# So the early end is raised and the late end left where it is. A branch is the clock
# gate that a register hangs below, or, for an ungated register, the leaf net that clocks
# it. Each round times the routed tree at every corner of the session, takes the latest
# register as the top, and gives each branch whose earliest register lies more than the
# target below the top one delay buffer: ahead of the gate's clock pin, or, on a leaf
# net, ahead of the early registers' clock pins alone. A branch is delayed only while its
# latest register stays below the top by the buffer's delay and its launches keep setup
# slack for it; the rounds end when no branch is early or none can move. The nets that
# change lose their wires and are routed again with the rest of the ECO.

namespace eval eco_skew {
  variable clock_name clk

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # Registers of the clock, by branch: a dict from branch key to a list of register
  # instances. The key is "gate <ICG instance>" or "leaf <net>"; read-gate branches and
  # macros are left out.
  proc branches {block} {
    variable clock_name
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL"} {
      error "eco_skew: no port $clock_name"
    }
    set result [dict create]
    # queue of {net gate lead}
    set queue [list [list [$port getNet] "" 0]]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net gate lead
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[string match BUF* $master_name]} {
          lappend queue [list [[$inst findITerm Y] getNet] $gate $lead]
        } elseif {[string match ICG* $master_name]} {
          set read [string match *read_gate* [$inst getName]]
          lappend queue [list [[$inst findITerm GCLK] getNet] $inst [expr {$lead || $read}]]
        } elseif {[$master isBlock] || $lead} {
          continue
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          if {$gate ne ""} {
            dict lappend result [list gate $gate] $inst
          } else {
            dict lappend result [list leaf $net] $inst
          }
        }
      }
    }
    return $result
  }

  # Late arrival of the clock's rising edge at a register's clock pin, in ps, per scene
  proc latency {inst} {
    variable clock_name
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set vertex [lindex [$pin vertices] 0]
    set result [dict create]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
        continue
      }
      if {$clock ne $clock_name} {
        continue
      }
      set time [expr {1e12 * [$path arrival]}]
      if {![dict exists $result $scene] || $time > [dict get $result $scene]} {
        dict set result $scene $time
      }
    }
    $paths finish
    return $result
  }

  proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      return 1e6
    }
    return [get_property [lindex $paths 0] slack]
  }

  # Figures of every branch: a dict from key to {scene {min max}}, and the top per scene
  proc measure {branches} {
    # The arrivals are brought up to date after the edits before they are read.
    sta::worst_slack_cmd max
    set figures [dict create]
    set top [dict create]
    dict for {key insts} $branches {
      set figure [dict create]
      foreach inst $insts {
        dict for {scene time} [latency $inst] {
          if {![dict exists $figure $scene]} {
            dict set figure $scene [list $time $time]
          } else {
            lassign [dict get $figure $scene] low high
            dict set figure $scene [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
          }
          if {![dict exists $top $scene] || $time > [dict get $top $scene]} {
            dict set top $scene $time
          }
        }
      }
      dict set figures $key $figure
    }
    return [list $figures $top]
  }

  proc insert {block master name input loads location} {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach pin $loads {
      $pin disconnect
      $pin connect $output
    }
    lassign $location x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
  }

  # Delay the early branches. target_ps is the skew aimed at; step_ps the buffer's delay
  # at each scene, for the room checks (the rounds measure the real effect).
  proc repair {block target_ps master step_ps max_rounds} {
    set added 0
    set frozen [dict create]
    for {set round 1} {$round <= $max_rounds} {incr round} {
      set branches [branches $block]
      lassign [measure $branches] figures top
      set skews {}
      set low_all [dict create]
      dict for {key figure} $figures {
        dict for {scene range} $figure {
          set low [lindex $range 0]
          if {![dict exists $low_all $scene] || $low < [dict get $low_all $scene]} {
            dict set low_all $scene $low
          }
        }
      }
      dict for {scene high} $top {
        lappend skews [format "%s %.1f ps (%.1f to %.1f)" $scene [expr {$high - [dict get $low_all $scene]}] \
          [dict get $low_all $scene] $high]
      }
      utl::report "ECO skew: round $round, [dict size $branches] branches, register skew [join $skews {, }]"
      set moved 0
      dict for {key figure} $figures {
        if {[dict exists $frozen $key]} {
          continue
        }
        set early 0
        set room 1
        dict for {scene range} $figure {
          lassign $range low high
          set floor [expr {[dict get $top $scene] - $target_ps}]
          if {$low < $floor} {
            set early 1
          }
          if {$high + [dict get $step_ps $scene] > [dict get $top $scene]} {
            set room 0
          }
        }
        if {!$early} {
          continue
        }
        lassign $key kind object
        set insts [dict get $branches $key]
        set label [expr {$kind eq "gate" ? [$object getName] : "leaf [$object getName]"}]
        set ranges {}
        dict for {scene range} $figure {
          lappend ranges [format "%s %.1f to %.1f ps" $scene {*}$range]
        }
        if {!$room} {
          utl::report "ECO skew: $label ([llength $insts] registers; [join $ranges {, }]) is early but has no room under the top"
          dict set frozen $key 1
          continue
        }
        # Launch slack of the branch's registers must cover the delay
        set clocks {}
        foreach inst $insts {
          lappend clocks [sta::find_pin "[$inst getName]/CLK"]
        }
        set launch [worst_slack max -from $clocks]
        set need [expr {[tcl::mathfunc::max {*}[dict values $step_ps]] + 10.0}]
        if {$launch < $need} {
          utl::report [format "ECO skew: %s is early, but its launches have %.1f ps of setup slack, under %.1f" \
            $label $launch $need]
          dict set frozen $key 1
          continue
        }
        set name "eco_skew_delay_$added"
        if {$kind eq "gate"} {
          set clock_pin [$object findITerm CLK]
          set output [insert $block $master $name [$clock_pin getNet] [list $clock_pin] [$object getLocation]]
        } else {
          # only the leaf's early registers move
          set loads {}
          foreach inst $insts {
            set times [latency $inst]
            foreach scene [dict keys $times] {
              if {[dict get $times $scene] < [dict get $top $scene] - $target_ps} {
                lappend loads [$inst findITerm CLK]
                break
              }
            }
          }
          if {![llength $loads]} {
            dict set frozen $key 1
            continue
          }
          set output [insert $block $master $name $object $loads [[[lindex $loads 0] getInst] getLocation]]
        }
        utl::report [format "ECO skew: %s (%d registers; %s; launch slack %.1f ps) delayed by %s" \
          $label [llength $insts] [join $ranges {, }] $launch $name]
        incr added
        incr moved
      }
      if {!$moved} {
        break
      }
    }
    return $added
  }
}
