# Port buffers of the pass-through bus beside their stages

# The bus pins lie on the west and east edges over rows 2 and 3, where no
# cell can stand, and legalization put their buffers at the nearest rows in
# the bands. Each bit then left Metal5 far from its flop and crowded the
# lower layers at the channel mouths. The buffers go to the strip of their
# stage, at the height of their pin, before the cells are legalized.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set moved 0
set diodes 0
foreach {pattern stage} {pt_in* pass_stage1_q pt_out* pass_stage2_q} {
  set region [$block findRegion $stage]
  set group [$block findGroup $stage]
  if {$region eq "NULL" || $group eq "NULL"} {
    utl::error FLW 60 "Region $stage is missing."
  }
  set strip [lindex [$region getBoundaries] 0]

  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set y [[$bterm getBBox] yMin]

    # A port that reaches its logic bare gets its buffer back first, since
    # the port net is closed to the repairs below. With the scan gating on
    # pt_in, a bare port meets an AND gate rather than its flop.
    set bare 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {![regexp {^sg13g2_(buf|inv|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
      insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_2 -buffer_name port_$name \
          -net_name port_$name
    }

    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      if {$pattern eq "pt_in*"} {
        set x [$strip xMin]
      } else {
        set x [expr {[$strip xMax] - [[$inst getMaster] getWidth]}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $group addInst $inst
      incr moved

      # Each input runs about 800 um on one layer into a small buffer, over
      # four times the antenna ratio. Cells outside a region may not stand
      # in it, so the repair on the global routes finds no place for a
      # diode there: each input gets its diode beside its buffer here.
      if {$pattern eq "pt_in*"} {
        regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
        set diode [odb::dbInst_create $block $diode_master pass_diode_$name]
        [$diode findITerm A] connect [$bterm getNet]
        $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $diode setPlacementStatus PLACED
        $group addInst $diode
        incr diodes
      }
    }
  }
}

# Port nets of the bus
# The repairs put new buffers of a port net at the rows nearest its pin,
# which for this bus are in the bands, so a hold buffer on pt_out dragged
# its bit down into band S. The port nets are left as they are, and hold
# is mended between the flop and the port buffer, inside the strip.
foreach bterm [$block getBTerms] {
  if {[string match pt_* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

global_connect
utl::info FLW 61 "$moved port buffers of the pass-through bus moved to their stages, $diodes diodes added."
