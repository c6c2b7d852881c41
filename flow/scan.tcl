# Scan chains: clock domains, synchroniser first stages, stitching

# Clock domain of a register: the port at the root of its clock, through gates and buffers
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}

# Driver of a net behind buffers and inverters: a port name, a register or nothing
proc data_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set cell [[$driver getMaster] getName]
      if {[string match SDFH* $cell]} {
        return [list register $driver]
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        return [data_source [[$driver findITerm A] getNet]]
      }
    }
  }
  return {}
}

# Scan flops by clock domain, and the first stages of synchronisers (fed by the other clock's registers or by an
# asynchronous reset port), which must not end a chain
proc scan_domains {block} {
  set domains [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $domain]} {
      error "register [$inst getName] has clock root '$domain'"
    }
    dict lappend domains $domain $inst
    set domain_of($inst) $domain
  }
  set first_stages {}
  dict for {domain insts} $domains {
    foreach inst $insts {
      lassign [data_source [[$inst findITerm D] getNet]] kind what
      if {$kind eq "port" && $what in {rst_n presetn}} {
        lappend first_stages $inst
      } elseif {$kind eq "register" && $domain_of($what) ne $domain_of($inst)} {
        lappend first_stages $inst
      }
    }
  }
  return [list $domains $first_stages]
}

# Stitching
# Each chain runs from scan_in[N] to scan_out[N], through the ports' buffers where they stand. A chain must not end
# on a synchroniser's first stage, so the last other register takes the end.
proc stitch_chains {block chains first_stages} {
  foreach registers $chains {
    foreach inst $registers {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
    }
  }

  set chain 0
  foreach registers $chains {
    if {[lindex $registers end] in $first_stages} {
      for {set index [expr {[llength $registers] - 2}]} {$index >= 0} {incr index -1} {
        if {[lindex $registers $index] ni $first_stages} {
          set registers [concat [lreplace $registers $index $index] [list [lindex $registers $index]]]
          break
        }
      }
    }

    set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in_port connect $previous
    }
    foreach iterm [$previous getITerms] {
      if {[string match input* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set previous [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach inst $registers {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The port leaves its tie cell or old register for the last register's output
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set port_buffer ""
    if {[$scan_out_port getNet] ne "NULL"} {
      foreach iterm [[$scan_out_port getNet] getITerms] {
        if {[string match output* [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
          set port_buffer [$iterm getInst]
        }
      }
    }
    if {$port_buffer ne ""} {
      set input [$port_buffer findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      if {[$scan_out_port getNet] ne "NULL"} {
        $scan_out_port disconnect
      }
      $scan_out_port connect $previous
    }
    puts "scan: chain $chain, [llength $registers] registers"
    incr chain
  }
}

# Ties, buffers and inverters that drive nothing after the stitching
proc remove_dead_cells {block} {
  set removed 1
  set total 0
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
        continue
      }
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
      }
      if {$loads == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL"} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    incr total $removed
  }
  return $total
}

# Length of the links from each register's QN to the next register's SI, in microns
proc scan_link_length {block} {
  set dbu [$block getDbUnitsPerMicron]
  set length 0.0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set from [$inst getBBox]
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set to [[$iterm getInst] getBBox]
        set length [expr {$length + abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
      }
    }
  }
  return [expr {$length / $dbu}]
}
