s/slew violations \([0-9]*\),/slew violations 1\1,/
