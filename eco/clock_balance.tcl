# The clock arrival of the ECO level's new clock buffers.
# The post-route stage (eco/post_route.tcl) hangs the new flops that lie
# away from their leaves' frozen loads on new leaves, and a new leaf on a
# branch (a copy of its trunk's driver) where that trunk has no room. A
# branch and its leaves drive short nets, so their flops see the clock
# earlier than their frozen neighbours at the far ends of the trunks: on
# run r18's database the earliest clk arrival at SS was 256.7 ps, at new
# select_wire flops on the branch of clknet_2_2_0_clk_regs, against
# 338.8 ps at the latest, a skew of 82.1 ps against 80 (run r17, with no
# branches: 280.6 ps at the earliest). Every new branch and leaf buffer is
# an SLVT buffer, like the frozen tree's. This stage gives each of them the
# RVT cell of the same drive, whose layout and pins are the same (the
# libraries differ only in their threshold layers), so every wire and the
# extraction stay as they are. In a trial on r18's database and extraction
# (the project's clock tree script, one corner a session) this gave 281.2
# to 338.4 ps at SS (skew 57.2 ps) and 179.8 to 242.9 ps at FF (63.1 ps),
# with setup +2.6 ps and hold +4.4 ps against +2.3 and +4.0 ps before. The
# copies of frozen leaf drivers that take half of a split frozen leaf keep
# their cell, so that both halves of that leaf stay alike.
#
# Inputs (environment): START_DB, the post-route stage's database. It
# writes eco.odb and reports/clock_balance.txt into its own folder
# (BUILD_DIR); the post-route stage's extraction serves it unchanged.
source flow/setup.tcl
read_db $::env(START_DB)
file mkdir $reports

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $reports/clock_balance.txt w]
puts $report "instance cell_before cell_after"
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_branch_eco_* $name] && ![string match clkbuf_leaf_eco_* $name]} continue
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_R} slower]} {
    puts $report "$name $master $master"
    continue
  }
  set other [$db findMaster $slower]
  if {$other eq "NULL"} {
    error "$name: the database has no cell $slower"
  }
  if {![$inst swapMaster $other]} {
    error "$name: $master could not be swapped for $slower"
  }
  puts $report "$name $master $slower"
  incr swapped
}
close $report
if {!$swapped} {
  error "no new branch or leaf buffer of the post-route stage was found"
}
puts "new clock buffers given the RVT cell: $swapped (see $reports/clock_balance.txt)"
write_db $build/eco.odb
