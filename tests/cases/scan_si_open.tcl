read_db $env(IN)
set block [ord::get_db_block]

# SI OF THE 100TH FLOP OF CHAIN 5
# Buffers that repair put on the chain are passed through.
set net [[$block findBTerm {scan_in[5]}] getNet]
for {set position 1} {$position <= 100} {incr position} {
  set flop ""
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$flop eq "" && $buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
    incr position -1
    continue
  }
  if {$flop eq ""} {
    error "chain 5 ends before flop $position"
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
puts "disconnected [$flop getName]/SI"
write_db $env(OUT)
