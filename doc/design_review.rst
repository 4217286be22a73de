Doorway-TXS design review
=========================

The plan was reviewed against the requirements before design work, and a
second time while the specification was written. Each finding below has its
failing case, its severity, the fix now in the specification and the run or
test that covers it. Run names are the bench runs of design.json.

+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| finding              | failing case                       | severity | fix                                | covered by                         |
+======================+====================================+==========+====================================+====================================+
| DR-1 re-tag gap      | 8 flows at equal weights, flow 0   | high     | two lookahead levels a flow and a  | case dr1_mixed and case drain      |
| breaks WF2Q+ order   | with 64-byte and the rest with     |          | bypass successor, so a flow can be | (bench run test=cases group 0),    |
|                      | 1,500-byte descriptors: with the   |          | picked in every slot; the          | compared with the model descriptor |
|                      | successor out of the lists for     |          | remaining miss is stated as a      | by descriptor; run test=flows (one |
|                      | about 8 cycles flow 0 got 1.4% of  |          | bounded deviation                  | flow drained at one descriptor a   |
|                      | the bytes instead of 12.5%         |          |                                    | slot)                              |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-2 FLOWS below 64  | FLOWS = 48 with all 64 flow        | high     | FLOWS is the flow count; a flow    | run test=flows and case discards   |
| strands flows        | numbers in use: heads without an   |          | number at or above FLOWS is        | (out-of-range flows when FLOWS <   |
|                      | entry stall the enqueue pipeline   |          | discarded, counted and flagged     | 64); cell count with its FLOWS in  |
|                      | or deadlock the picks              |          |                                    | the run records                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-3 minimum start   | six compare-select levels need     | high     | start list ordered by S, whose     | run test=halfshare and case        |
| tag search too slow  | about 2.7 ns at SS against two     |          | head is Smin                       | halfshare (many jump slots) at 2.0 |
|                      | periods                            |          |                                    | cycles a dequeue; placed timing of |
|                      |                                    |          |                                    | the selection loop in the run      |
|                      |                                    |          |                                    | records                            |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-4 one domain's    | axi_rst_n clears the slave after   | high     | four-phase handshake cleared on    | runs test=resets part=core and     |
| reset corrupts the   | the core answered; the next read   |          | each side by its own synchronous   | part=axi (reset asserted in each   |
| transfer             | takes the stale answer             |          | reset; an access in flight at a    | cycle of a transfer, then the      |
|                      |                                    |          | core reset is answered SLVERR      | first access)                      |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-5 synchronous     | gate enables low during reset      | high     | every gate enable includes its     | gate-level simulation from random  |
| reset does not reach | leave list valid bits random       |          | domain's synchronous reset         | starts (sign-off gatesim); the     |
| gated flops          |                                    |          |                                    | four-state reset simulation        |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-6 ports live for  | rst_n falls mid-traffic and two    | medium   | asynchronous-assert synchronizer   | runs test=resets (handshakes       |
| two edges after      | descriptors are taken and lost     |          | clears the port handshake          | sampled an eighth of a period      |
| reset                |                                    |          | registers at once                  | after the pin falls); the four-    |
|                      |                                    |          |                                    | state reset simulation             |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-7 ECO increment   | length 16,383, overhead 63 and the | medium   | product at 36 bits, increment at   | case wrap and run test=wrap        |
| overflows 21 bits    | largest weight give 2,105,086      |          | 22 bits from the first RTL         | (largest length and weight, V      |
|                      |                                    |          |                                    | wraps 2^24 several times); the     |
|                      |                                    |          |                                    | ECO's run test=overhead part=max   |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-8 register        | line-rate 64-byte traffic while    | medium   | weights read only for front-bound  | runs test=workload and             |
| accesses take        | the host rewrites all weights      |          | descriptors and refills; register  | test=halfshare (weight writes      |
| enqueue slots        |                                    |          | accesses take only free cycles     | during traffic) print 2.0 cycles   |
|                      |                                    |          |                                    | per enqueue and dequeue            |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-9 limits          | IR judged at TT; goals read only   | high     | power corner SS; goals on          | full sign-off run (IR at SS); the  |
| misstated            | the workload run                   |          | bench_max figures                  | throughput runs                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-10 east band      | state and weight memories need     | medium   | weight memory at the east end of   | floorplan check script in CI;      |
| cannot hold both     | 39.2 um in a 35.7 um band          |          | the north centre span              | layout picture of the placed run   |
| memories             |                                    |          |                                    |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-11 a reset        | axi_rst_n falls 5 ps before an     | high     | only port handshake registers      | runs test=resets; the crossings    |
| asserting            | edge and the request flops clear   |          | clear asynchronously; every other  | check of the full sign-off run     |
| asynchronously into  | through D with a setup violation   |          | flop, including each side of the   |                                    |
| synchronous logic    | while the core samples them        |          | transfer, resets from a plain two- |                                    |
|                      |                                    |          | stage synchronizer that asserts    |                                    |
|                      |                                    |          | synchronously                      |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-12 a flow hangs   | the only listed descriptor is      | high     | the landing decides where a        | case hazards (sequence: head       |
| when its next        | picked while the next one is being |          | descriptor goes: a flow with no    | leaves with the next one in the    |
| descriptor is still  | multiplied; a count of 2, 1 never  |          | head takes it as a new head        | pipeline, and its boundary case)   |
| in the pipeline      | reaches 0 and the flow is never    |          |                                    |                                    |
|                      | listed again                       |          |                                    |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-13 no allowance   | axi_clk arrives 20 ps after clk at | high     | at most 25 ps of offset specified  | the SDC's inter-clock uncertainty, |
| for offset between   | the block; a path closed at 0 ps   |          | for the chip, added to the         | timed in every sign-off run        |
| the clock pins       | of hold fails by 12 ps and the     |          | uncertainty between the clocks in  |                                    |
|                      | Liberty abstract hides it          |          | the SDC, and listed in the         |                                    |
|                      |                                    |          | integration notes                  |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-14 a new          | D3 is being refilled when D4       | high     | a descriptor goes to the lookahead | case hazards (sequence: new        |
| descriptor overtakes | arrives and fills the empty        |          | only when fewer than three older   | descriptor while an older one is   |
| a refill in flight   | lookahead first                    |          | ones are held (ordinal rule), so   | refilled)                          |
|                      |                                    |          | D4 goes to the bank                |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-15 lookahead      | a descriptor that fills the        | high     | every front-bound descriptor reads | every case compared with the model |
| fills without a      | lookahead uses whatever the weight |          | its weight in e1                   | (a wrong weight changes the order  |
| weight read          | memory last read                   |          |                                    | and the cycles)                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-16 register       | idle flows get every enqueue; each | medium   | a register access takes only a     | run test=newheads (every other     |
| accesses take        | waiting register access takes a    |          | cycle with no weight read, in      | descriptor to an idle light flow,  |
| enqueue slots with   | used weight cycle and costs a slot |          | either phase                       | weight accesses during traffic):   |
| new heads            |                                    |          |                                    | 2.0 cycles per enqueue and dequeue |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| DR-17 expiry window  | an idle flow's F_last could be up  | high     | epoch V[23:20], limit 4, tested    | cases expiry and wrap (new heads   |
| too wide             | to 8.41 M behind V without being   |          | against V of the landing cycle as  | of flows picked while expired);    |
|                      | expired, past 2^23                 |          | well                               | the model's bound checks           |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+

Per-packet overhead ECO
-----------------------

The ECO moves fairness to wire bytes, which changes the architecture, so its
section of the plan and the interface changes were reviewed in the same way.
Its tests are the runs test=overhead of its own testbench on the patched RTL,
and its timing and unmoved share come from the ECO level's sign-off run. A
second review of the same pages worked cases through the write rule, the
selection loop, the spans, the resets and scan, and its findings are R2-1 to
R2-6.

+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| finding              | failing case                       | severity | fix                                | covered by                         |
+======================+====================================+==========+====================================+====================================+
| E-1 overhead writes  | 48 flows backlogged and OVERHEAD   | high     | a write is refused (SLVERR, no     | run test=overhead part=write       |
| in traffic let V     | written 63, 0, 63 and so on: each  |          | effect) unless the block holds no  | (SLVERR and the value kept in      |
| drift                | raise lets V run up to 9,072 ahead |          | descriptor, so every held tag and  | traffic, OKAY with the block       |
|                      | of older tags, and 227 raises take |          | every advance of V use one value   | empty)                             |
|                      | the live tags past 2^23            |          |                                    |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| E-2 expiry bound has | one write of 63 over 0 in traffic, | high     | no drift under the rule of E-1;    | runs test=overhead part=write and  |
| no room for drift    | then the flow goes idle: its       |          | the expiry proof derives its       | part=max, with the model's bound   |
|                      | F_last lags a further 9,072, which |          | bound, 6,332,282 (4 x 2^20 + I +   | checks                             |
|                      | gives 6,341,354 against the        |          | 2Lw), and rounds it up to          |                                    |
|                      | proof's 6,340,000, whose origin is |          | 6,340,000                          |                                    |
|                      | not given                          |          |                                    |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| E-3 order after a    | two flows at weight 2^15 with      | medium   | removed by the rule of E-1; the    | run test=overhead part=write (race |
| write in traffic not | 64-byte descriptors, a write of 63 |          | interface gives the answer at the  | cases take either answer, and the  |
| fixed at the ports   | over 0: free cycle timing charges  |          | ports, and the answer to a write   | model follows it) and              |
|                      | 5 or 6 picks with the old value,   |          | that meets the last dequeue or an  | part=fairness                      |
|                      | and a later new head lands on      |          | enqueue is free but binding        |                                    |
|                      | either side of their tags          |          |                                    |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| E-4 timing of the    | an overhead x w multiply after the | medium   | no such path: the overhead is      | ECO sign-off run                   |
| overhead x w path    | weight memory in n+1.B needs 849   |          | added to the bank length (208.7 ps |                                    |
| not shown            | ps after the memory's 549.6 ps, in |          | of slack in run r11) ahead of the  |                                    |
|                      | a 1,176.5 ps period, with no clock |          | multiply; the plan gives r11's     |                                    |
|                      | arrivals to check it               |          | slack on every path that the       |                                    |
|                      |                                    |          | change touches                     |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| E-5 live bit 21 on   | a live bit 21 turns a half adder   | medium   | the ECO starts from run r11, which | ECO sign-off run                   |
| failing paths        | in the F adders into a full adder, |          | passes setup (+2.1 ps, on the      |                                    |
|                      | on paths that missed setup in run  |          | successor's F); the ECO level has  |                                    |
|                      | r09                                |          | the frozen design's targets        |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| E-6 the 97% measure  | 1,880 rebuilt and 500 resized      | medium   | the start database's standard      | ECO sign-off run (make             |
| is undefined         | cells give 97.6% over the frozen   |          | cells (no taps, end caps, fillers  | unmoved-share)                     |
|                      | cell count and 95.9% over the      |          | or decaps) kept with the same      |                                    |
|                      | ECO's                              |          | name, location and orientation,    |                                    |
|                      |                                    |          | over their count; a removed cell   |                                    |
|                      |                                    |          | counts as moved; the multipliers   |                                    |
|                      |                                    |          | keep their cells                   |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| E-7 overhead not     | the refill added overhead x w as a | medium   | the overhead is added to the       | runs test=overhead                 |
| added to the length  | fifteenth product row, so the      |          | length ahead of both multiplies;   | part=boundaries, part=max and      |
|                      | requirement was met in function    |          | at wire lengths of 2^14 or more    | part=zero                          |
|                      | only                               |          | the plan states the exact identity |                                    |
|                      |                                    |          | w + ((r x w) >> 14)                |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| E-8 write timing and | no case checks the first pick with | medium   | the rule of E-1 removes the pick   | run test=overhead part=boundaries  |
| bit 21 untested      | a new value, so an RTL a cycle     |          | case; directed cases at wire       |                                    |
|                      | late passes; the bit-21 threshold  |          | lengths 16,383, 16,384, 16,385 and |                                    |
|                      | is untested                        |          | 16,446 with weights 1, 2,089,245,  |                                    |
|                      |                                    |          | 2,089,246 and 0x1FFFFF,            |                                    |
|                      |                                    |          | front-bound and refill             |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| E-9 slack claimed    | the e1 length register's 698 ps    | low      | claim removed; the e2 addition has | ECO sign-off run                   |
| for the wrong cycle  | was claimed for an addition done   |          | a whole cycle from registers       |                                    |
|                      | in e2, and the e2 path had no      |          |                                    |                                    |
|                      | figure                             |          |                                    |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| R2-1 overhead added  | MAC stalled with the output buffer | medium   | none in the RTL, which uses        | the cases with MAC stalls          |
| in a B cycle without | full, V = 1000, flow Y listed at   |          | select_wire only in a B cycle that | (deq_ready low at the start of a   |
| a pick               | S = 1000 and flow X at S = 1010    |          | picks (V loads only then, and a B  | case, and the ready masks of       |
|                      | with the smaller F: read as        |          | cycle without a pick compares      | random_1 to random_4, positions    |
|                      | written, the plan compared against |          | against V); the selection loop and | and expiry), regenerated at        |
|                      | V + 20 in the B cycle without a    |          | the selector's sums now say so     | overhead 20 for the ECO's          |
|                      | pick, so X went out ahead of Y,    |          |                                    | testbench and compared with the    |
|                      | and V could gain 20 in every       |          |                                    | model descriptor by descriptor     |
|                      | stalled slot                       |          |                                    |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| R2-2 write rule not  | a descriptor in e0 was said both   | medium   | the rule in stages: refused while  | run test=overhead part=write, with |
| defined in cycles    | to refuse the write and to take    |          | a descriptor is in e1, or past e1  | the write's E at each edge from 3  |
|                      | the new value; if ENQ_COUNT showed |          | and not counted in DEQ_COUNT       | before to 2 after an enqueue to an |
|                      | a descriptor only from e2, a write |          | (ENQ_COUNT counts at the end of    | otherwise empty block, and around  |
|                      | in its e1 would pass and its tags  |          | e1, DEQ_COUNT a cycle after the    | the last dequeue, at both slot     |
|                      | would carry the old overhead       |          | transfer); the write is judged     | phases                             |
|                      |                                    |          | from E + 2 to E + 3 and answered   |                                    |
|                      |                                    |          | at E + 4, and the interface rows   |                                    |
|                      |                                    |          | are given in clk edges from E      |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| R2-3 outcome rows    | X held by a MAC stall and Y taken  | low      | the rows are exact and disjoint:   | run test=overhead part=write,      |
| for OVERHEAD overlap | one edge after the write: both the |          | certain SLVERR, certain OKAY, and  | which applies the either row only  |
|                      | SLVERR row and the either row      |          | either answer only where neither   | where neither other row does (an   |
|                      | matched, so a bench could accept   |          | applies                            | enqueue at E - 2 or E - 1 to an    |
|                      | an OKAY that the rule forbids      |          |                                    | otherwise empty block must give    |
|                      |                                    |          |                                    | SLVERR)                            |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| R2-4 idle F_last     | a 0-byte descriptor at weight 64.0 | low      | F_last has its own bound,          | the model's checks in every case   |
| outside the span of  | picked at V = 0x100000, then V     |          | (V - 6,332,282, V + I], and is     | (S and F after every pick, F_last  |
| live tags            | moved to 0x4FFFFF: F_last is       |          | compared only with V; the 3I + Lw  | at every new head), and cases      |
|                      | 4,193,023 behind V, outside        |          | span covers the S and F of listed  | expiry and wrap                    |
|                      | [V - I - Lw, V + 2I] and 8,403,195 |          | heads and the successor            |                                    |
|                      | from a listed F at V + 2I          |          |                                    |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| R2-5 reset text left | the Resets text said that rst_n    | low      | rst_n returns the enables to all   | runs test=registers and            |
| the flows disabled   | clears the enables, against the    |          | ones and, on the ECO database,     | test=resets part=core (ENABLE0 and |
|                      | register table's all ones, and     |          | OVERHEAD to 20                     | ENABLE1 read after the reset);     |
|                      | left out OVERHEAD                  |          |                                    | OVERHEAD read after a core reset   |
|                      |                                    |          |                                    | in the ECO's run test=overhead     |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
| R2-6 scan of the new | 149 new flops with no chain named, | low      | each new flop is a scan flop on    | ECO level's sign-off: chain trace  |
| flops not stated     | so the ECO database could leave    |          | the clock net of its sibling and   | and scan flush on the ECO database |
|                      | them off the chains or put the     |          | follows it in its chain; all are   |                                    |
|                      | register on chain 7 on axi_clk     |          | on clk, so the core chains grow by |                                    |
|                      |                                    |          | their counts and chain 7 keeps 96  |                                    |
+----------------------+------------------------------------+----------+------------------------------------+------------------------------------+
