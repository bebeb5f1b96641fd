# Filler and decap cells in every free site of the rows, decap where it
# fits. Each threshold voltage has its own implant, so a gap takes the
# flavour of its neighbours: the lists hold all three.
proc fill_rows {} {
  set masters {}
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {R L SL} {
      lappend masters ${size}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
}
