# Leave the VSS pin out
/^  PIN VSS$/,/^  END VSS$/d
