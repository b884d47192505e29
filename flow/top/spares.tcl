# SPARE CLUSTERS
# Clusters spread evenly along the spine at height spare_y, each of 40 cells in the mix of the
# top's own logic with their inputs tied low. Flops keep their clock pin tied too, so that they
# stay off the clock tree until a change uses them. Returns the new cells, ties included.
proc add_spare_clusters {clusters spare_y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spare_mix {
    INVx2 8 BUFx2 6 NAND2x1 4 NOR2x1 4 AND2x2 4 OR2x2 4 AOI21x1 2 OAI21x1 2 AO21x1 2 OA21x2 2 SDFHx1 2
  }
  set die_width [[$block getDieArea] xMax]
  set spare_cells {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set x [expr {int(($cluster + 0.5) * $die_width / $clusters)}]
    set index 0
    foreach {cell count} $spare_mix {
      for {set k 0} {$k < $count} {incr k} {
        # One tie cell for every eight spares keeps each tie net short and lightly loaded.
        if {$index % 8 == 0} {
          set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie[expr {$index / 8}]]
          set tied [odb::dbNet_create $block spare_${cluster}_tied[expr {$index / 8}]]
          [$tie findITerm L] connect $tied
          $tie setLocation $x $spare_y
          lappend spare_cells $tie
        }
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${cluster}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tied
          }
        }
        $inst setLocation $x $spare_y
        lappend spare_cells $inst
        incr index
      }
    }
  }
  return $spare_cells
}
