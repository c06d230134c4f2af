/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/
/^  PIN VSS$/,/^  END VSS$/s/LAYER M9 ;/LAYER M8 ;/
