# SUPPLY CONNECTIONS
# Every supply pin must be on a net, cells added by repair included.
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "supply: $unconnected supply pins are on no net"
}
