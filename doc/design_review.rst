============================
Greenling-DDRC design review
============================

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. The plan was then fixed, and
*Greenling-DDRC specification* carries the result.

Bench runs are named by their ``test`` plusarg, and ``make bench`` runs all
of them. Model runs are ``make model`` with the model's name, and the flow
checks run on the placement run.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With CL 6, an RD at tCK 5 put read data at tCK 11, which is phase 3 of
       cycle 2. Bytes 0 to 3 arrived on ``dfi_rddata_p3`` under column 3, while
       slice 0 sits in column 0. Write data started on phase 1.
     - serious
     - ACT on phase 0, RD and RDA on phase 2, WR and WRA on phase 3, PRE, REF,
       MRS and ZQCL on phase 1. CAS phases follow from RL and WL, and the
       specification lists the allowed ring values. The PHY returns bursts
       from phase 0. The round stays 20 cycles.
     - ``test=workload`` and ``test=cl5_cwl6``, with the DRAM and PHY model
       checking the first beat's phase and each byte's slice
   * - 2
     - Two reads to rank 0, bank 0, one row (lines 0x0000000 and 0x0000010).
       Slot 0 took the first. The ready vector registered one cycle later
       still came from the old tracker state, so slot 1 took the second and
       sent an ACT to an open bank 8 tCK later, against tRC of 17.
     - serious
     - The bank in the decision register is masked out of the ready vector
       (one-hot bypass).
     - ``test=stale_pair`` with the DRAM model's tRC and open-bank checks,
       and ``make model`` (slot_pipeline)
   * - 3
     - A slot table with the write bundle one cycle early put rank 1 write
       data at tCK 41, over rank 0 read data up to tCK 43. The commands used
       different phases and rank 1's timers were idle, so no check fired.
     - serious
     - The overlap check also holds the data-bus spacing across ranks (RD to
       WR, and WR to RD, RD to RD and WR to WR on the other rank). A break
       delays the head and sets ``overlap_error``. Since row 30 the same
       spacing refuses such a table at load, and the run-time check is a
       guard.
     - ``test=bad_table``: the two mis-programmed tables are refused at load
       with ``load_error`` set, and the default table runs without a bus
       collision in the DRAM model
   * - 4
     - After a full ring load the handshake was idle. A ctl reset alone put
       the working copy back to the defaults with enable 0, nothing asked for
       a reload, and a request accepted just after release was never served.
     - serious
     - After a ctl reset the ctl side asks for a reload and the ring answers
       with a fresh transfer. ``req_ready`` and ``wd_ready`` stay low until it
       is applied, and initialisation reruns if enable is set.
     - ``test=reset_ctl``, in mid-traffic, at the minimum length, in each
       cycle of a transfer, with an access in the first cycle after release
   * - 5
     - CL was reloaded from 6 to 7 in mid-bundle. MR0 in the DRAM still held
       CL 6, so later bursts reached the pins 1 tCK earlier than the
       controller expected. A slot-table load in mid-frame mixed two tables
       in one round.
     - serious
     - Loads apply at a frame boundary with nothing in flight. Mode fields
       change only while enable is 0, and initialisation reruns on enable.
       Other loads of them set ``load_error``.
     - ``test=reload_traffic``, which reprograms the slot table and timers
       under traffic and tries a CL change while enabled
   * - 6
     - A clkbuf_8 leaf with 40 flops (0.092 pF) gives 0.26 ns at ss, inside
       the 0.40 ns limit, but 0.17 ns at tt, over the 150 ps that sign-off
       allows at register clock pins.
     - serious
     - Leaves are built to about 0.22 ns at ss (about 60 fF each). Insertion
       delay was rechecked with the extra level, about 3.3 ns against 3.8 ns.
     - planned: clock reports on the first routed run
   * - 7
     - About 200 leaf buffers under four taps need branch levels from the
       tree builder. Those nets are above the leaf buffers, and without the
       double-width rule the trunk report would show exceptions.
     - serious
     - Every clock net above the leaf buffers, builder levels included, gets
       the double-width rule and met3 or met4.
     - planned: clock reports on the first routed run
   * - 8
     - A write to a rank 1 line just missed its write slot and waited 34
       cycles. A read to the same line then waited for the next rank 1 read
       bundle, and its first beat came 66 cycles after acceptance.
     - serious
     - None in the design. The read is in contention with the older write,
       which the 64-cycle requirement excludes. The specification gives a
       bound of 70 cycles for this case.
     - ``test=same_line``, a write then a read to one line from one
       requester, against 70 cycles (longest 63)
   * - 9
     - At depth 4 with 3 entries, a request accepted in cycle t sat in the
       input register while ``req_ready`` for t + 1 had been computed without
       it, so a fifth request entered.
     - minor
     - ``req_ready`` counts requests on their way into the queue.
     - ``test=queue_full``, back-to-back requests to one requester at the
       built ``QUEUE_DEPTH``, and ``make model`` (same_line) at depth 2
   * - 10
     - The latency table left out the line's second burst. The response reads
       the line after both beats are written, one cycle later than counted.
     - minor
     - Table corrected to 57 cycles.
     - ``test=latency`` (``read_latency_max`` 53)
   * - 11
     - With write ACTs and WRs both on phase 0, slot 1's ACT met slot 0's WR.
       The text also put an ACT at tCK 76 in cycle 19.
     - minor
     - Command phase table added.
     - ``test=workload``, and the DRAM model's command bus check in every
       other bench run
   * - 12
     - The SRAM pin sides were wrong. addr0, csb0 and web0 are on the left
       edge, addr1 and csb1 on the right, with some address bits on the top
       and bottom.
     - minor
     - Text corrected. Each macro gets routing room on both sides and drivers
       next to its address pins.
     - ``make floorplan-check`` on the placement run (column gaps and
       channel blockages)
   * - 13
     - The bands added up to 45 + 416.5 + 310 + 397.5 + 45 = 1,214 um against
       a 1,211 um core.
     - minor
     - The centre band takes the height that is left (about 306 um). The
       outline is fixed from the first synthesis.
     - ``make floorplan-check`` on the placement run
   * - 14
     - With ring_clk at 50 ns in shift, a 50 ns external delay on the ring
       ports left nothing for the path.
     - minor
     - The 50 ns ring budget applies in func only. In shift every port is
       budgeted at 40% of the period.
     - ``make place-check`` on the placement run, which reads the shift
       constraints. Planned: early sign-off in shift

Review of the changes
=====================

Three further cases were found later by reading the plan and the
requirements. Each held for the plan and is fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 8 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 15
     - One round-robin pointer was shared by all bundles. Under ordinary
       streaming traffic, grants in the other bundles kept moving it past one
       requester whenever that requester's read could go, so the read was
       never granted.
     - serious
     - One pointer per rank and direction, and aging priority with bank
       reservation for an entry that has waited the aging limit.
     - fixed
     - ``test=starve``
   * - 16
     - A ring load waited for an idle frame boundary, which sustained traffic
       never gave, so the load was never applied.
     - serious
     - A pending load holds ``req_ready`` low, and accepted writes still take
       their data. The queued work drains and the load then applies.
     - fixed
     - ``test=reload_traffic``
   * - 17
     - A ring reset alone during a transfer cleared the payload while the ctl
       side still saw the request, so the running controller could load the
       cleared values.
     - serious
     - The payload flops have no reset and change only while request and
       acknowledge are both low.
     - fixed
     - ``test=reset_ring``, in each cycle of a transfer

Review of the layout changes
============================

The first full pass changed the floorplan's pin bands and the clock tree.
Both changes were reviewed the same way, by reading the scripts, the
specification and the kit's views, and these faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 8 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 18
     - Pin bands of 45 um left the write data of phase 1 to run from the
       channel mouth along a 49.5 um band to its pins under return slice 1.
       A trial global route left 1,214 overflow and sent DFI nets straight
       across the return SRAMs.
     - serious
     - Pin bands of 58 um, and router adjustments of 0.25 on met1 and met2.
     - fixed
     - global route of the first full pass, no overflow
   * - 19
     - The buffered H to four taps with builder levels below reached 6.96 ns
       of insertion delay and 2.73 ns of skew at ss, against 3.8 and 0.7.
     - serious
     - Inverter trunk, region buffers by kind of sink, gates cloned per
       column quarter, and a balance step after the tree. Insertion delay and
       skew still miss their limits.
     - open
     - clock report of the first full pass
   * - 20
     - Nets that feed clock gates were counted as leaves, so the rule and the
       clock routing report both left out the nets from the builder's last
       level to grown gates, and the nets to small gates.
     - serious
     - A net above the leaf buffers is any net that drives a buffer, an
       inverter or a clock gate.
     - fixed
     - clock routing report of the first full pass
   * - 21
     - The balance judged a region by its mean, so a stage in front of a
       region that holds the latest register widened the skew, and it
       stopped without a word when rounds ran out.
     - minor
     - A stage is added only while the region's latest register stays
       within the clock's latest, and a warning is given if regions are still
       early after the last round.
     - fixed
     - clock report of the first full pass
   * - 22
     - A region without sinks kept its buffer (and an empty south region its
       feed and 1,050 um of double-width wire), and no ungated ring register
       would stop the script.
     - minor
     - Buffers without sinks are removed, and the ring regions fall back to
       the middle of the west end.
     - fixed
     - clock tree stage of the first full pass
   * - 23
     - The half spans of the H (1,183 um) and the pin-band feeds (about
       1,050 to 1,100 um around the SRAMs) give 0.37 to 0.39 ns of slew at
       ss on the placement estimate, close to the 0.40 ns limit, and no larger
       cell exists.
     - minor
     - None yet. A repeater halfway along the half spans, and feeds placed at
       the SRAM corners, would give margin.
     - open
     - clock report of the first full pass

Review of the revised clock tree
================================

The clock tree was rebuilt after the first full pass, and the revised plan
was read against the clock budgets with the ss and tt Liberty tables and the
wire values per layer. These faults were shown. The figures that close them
come from the clock report of the routed database of run final_eco, the
closing run, at ss_100C_1v60 with the aging derate (our own clock report,
with the flow's extraction). Runs closing and final have their figures in
their own records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 8 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - C1
     - One buffer below the column net would clock the SRAMs about 1.5 ns
       before their registers, so every SRAM input lost about 1.6 ns of
       setup.
     - serious
     - Each SRAM clock pin has its own leaf at the pin behind a middle stage
       and a group stage, the same stages as a register branch.
     - fixed
     - clock report, run final_eco at ss: SRAM clock pins 3.233 to
       3.510 ns, the registers 3.108 to 3.506 ns
   * - C2
     - A gate at the column centre could not drive its own subtree: 0.38 ns
       of slew at 300 um, 0.70 to 0.89 ns at 640 to 840 um.
     - serious
     - A group stage carries the clock from the column net to each group.
       Each gate is copied for every group of up to four leaves within
       100 um and sits at that group.
     - fixed
     - clock report, run final_eco at ss: worst slew at a gate output
       0.190 ns (ctl_clk) and 0.213 ns (ring_clk)
   * - C3
     - Equal depth was assumed, not built: gated groups, ungated groups and
       far gates came out 0.97, 1.9 and 2.4 ns below the trunk.
     - serious
     - Every branch is a group stage, a middle stage (gate copy, level
       buffer or SRAM stage) and a leaf, all built by our script. Delay
       cells in front of the middle stages balance the branches.
     - fixed
     - clock report, run final_eco at ss: latest arrival 3.108 to
       3.506 ns (ungated), 3.255 to 3.497 ns (gated), 3.233 to 3.510 ns
       (SRAM); skew 0.402 ns
   * - C4
     - Enable paths would lose about 1.9 ns, with a gate clocked at the
       trunk end and its enable launched at register depth. ``rsp_ready``
       reached a gate enable.
     - serious
     - The gate sits one leaf stage above its registers, and ``rsp_ready``
       ends at the output stage's flops next to its pin (row 25).
     - fixed
     - sign-off of run final_eco at ss: every setup endpoint passes, gate
       enables included (worst +0.495 ns in func, +3.971 ns in shift). STA
       of run closing (routed, flow's extraction) at ss: worst slack at a
       gate enable 5.16 ns in func and 23.6 ns in shift; ``rsp_ready``
       4.09 ns
   * - C5
     - The trunk's drive counts left out the next stage's inputs. A pair of
       clkinv_16 on a column net gave 0.45 ns, and four at the pin gave the
       port 0.54 to 0.71 ns of slew.
     - serious
     - Two clkinv_16 at the pin. No net has parallel drivers: the inverters
       of a stage share their input, and each drives its own share of the
       next stage on a net of its own, at about 0.35 pF. The trunk has a
       repeater stage half way to mid-length (specification, Clock tree).
     - fixed
     - clock report, run final_eco at ss: input slew 0.369 ns at the
       port, 0.296 at the repeaters, 0.331 at mid-length, 0.357 at the
       halves, 0.304 at the column stages and 0.247 at the pin-band column
       stages

Review of the changes after freeze
==================================

These cases came from reading the frozen RTL and the first full pass
against the specification. Each changed the RTL after freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 8 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 24
     - A lone ctl reset fell between a write's data line and its request, or
       between the two beats of a line. The fabric still held the other half
       and sent it after release, so every later line paired with the wrong
       request. A stray second beat was taken as a first beat and shifted
       every later line by one beat.
     - serious
     - The fabric's port logic follows ``ctl_rst_n`` and drops every write
       that was not transferred whole. The write buffer checks ``wd_last``,
       drops a stray second beat and sets the sticky bit ``wd_error``.
     - fixed in RTL
     - ``test=reset_write``: 4-cycle ctl resets between a line and its
       request, between the beats, and with a stray second beat first after
       release, each followed by writes read back. The ``wd_last`` cases
       failed on the frozen RTL
   * - 25
     - The one setup miss of the routed run (-0.008 ns at ss) ran from
       ``rsp_ready``, with 5.6 ns of input delay, through the response load
       enable into the GATE pin of a response slice's clock gate. The gate
       enable also loses a leaf stage of clock arrival to its registers.
     - serious
     - ``rsp_ready`` goes only to the three control flops of a two-entry
       output stage next to its pin. The SRAM reads, the line release and
       every gate enable come from flops. The ports behave as before and no
       cycle is added.
     - fixed in RTL
     - bench runs with random ``rsp_ready`` stalls (``test=same_line``) and
       a full return buffer (``test=queue_full``). Setup at ss on the next
       routed run
   * - 26
     - The first routed run had 416 clock gates that serve 7 to 15 registers
       each: 256 tag rows of the return buffer, 128 entries of the
       complete-line queue, and the slot and wait-mask registers of the 16
       intake entries. Each gate needs a clock-tree branch of its own, and
       the clock report missed 3.8 ns of insertion delay (5.34 ns) and 0.7 ns
       of skew (1.15 ns) at ss.
     - serious
     - Those registers are enable flops (sky130_fd_sc_hd__edfxtp, scan twin
       sedfxtp). Gates remain only for groups of 30 to 32 registers: the
       response slices and the SRAM read captures. The intake fields (30
       registers) and the write buffer's mask rows (32) are enable flops as
       well, because the placer spreads each over about 470 um, further than
       a gate at its group can drive.
     - fixed in RTL
     - bench and coverage on the RTL. Clock report of the next routed run
   * - 27
     - Only the ZQCL of initialisation calibrated the DRAM. Over months of
       operation the output drive and the termination drift with temperature
       and voltage, and nothing recalibrated them.
     - serious
     - Each rank counts its REF commands and sends a ZQCS after
       ``zqcs_refreshes`` of them, once tRFC has passed. Both ranks' bundles
       stay empty from that REF until ``tzqcs_cycles`` after the ZQCS. A
       load with ``zqcs_refreshes`` 0 is refused.
     - fixed in RTL
     - ``test=zqcs``: every second REF of a rank is followed by a ZQCS under
       traffic, and the DRAM model checks its encoding, closed banks, tRFC,
       the quiet window and the interval. A load with ``zqcs_refreshes`` 0
       sets ``load_error`` and keeps the old interval
   * - 28
     - A slot table whose last bundle started at ``frame_cycles`` - 9 or
       later kept the bundle engine busy in the frame's second-last cycle,
       the only cycle in which a running load could be granted. The grant
       never came, and every later ring load waited for ever.
     - serious
     - A load whose queues have drained takes no new bundle head, so the
       engine ends its bundle. The load applies in the first quiet cycle and
       the frame restarts after the settle cycle. The specification gives
       the bound.
     - fixed in RTL
     - ``test=late_bundle``: tables whose last bundle starts at
       ``frame_cycles`` - 9, with five loads under traffic, each applied
       within the bound (7 to 14 cycles after the queues drained). It failed
       on the frozen RTL
   * - 29
     - Two enabled bundles with the same start dropped the one with the
       higher index, and no error was set.
     - minor
     - The table is judged at load. Equal starts, starts closer than 8
       cycles, a start not below ``frame_cycles`` and a missing kind refuse
       the table, which keeps the old one and sets ``load_error``.
     - fixed in RTL
     - ``test=table_refused``: one load for each refusal rule, with no
       traffic at the conflict, each setting ``load_error`` and keeping the
       old table, then ``clear_status``
   * - 30
     - The overlap check judged decided lines only, so a table that broke
       the bus spacing between two bundles set no error until traffic met
       the conflict.
     - minor
     - The load judge applies the head spacing rules to consecutive bundles
       taken as full, so such a table is refused before it runs.
     - fixed in RTL
     - ``test=bad_table`` with the refusal in place of the delay
   * - 31
     - The working copy of the ring values (272 registers) sat behind one
       clock gate, but its registers lie beside their users across about
       2,000 um. The gate could not drive the group within the clock slew
       limit, and its branches were the deepest of the tree (up to 5.65 ns).
     - serious
     - The working copy uses enable flops. The ring_clk gates stay, because
       the chain, shadow and payload are large groups at the west end.
     - fixed in RTL
     - bench on the RTL. Clock report of the next routed run
   * - 32
     - The load judge passed a read bundle of the rank with the longer PHY
       read latency followed 9 cycles later by a read bundle of the other
       rank. With ``tphy_rdlat`` 8 and 6 (``rd_align`` 0 and 2) the PHY
       returned two bursts in one cycle and the retimer's rank queue
       overflowed. Found by the testbench.
     - serious
     - The read then read distance to the other rank is at least 8 plus the
       later rank's ``rd_align`` minus the earlier rank's, and never under
       9. The judge takes ``rd_align`` from the values the load leaves.
     - fixed in RTL
     - ``test=table_refused``: the table is refused at latencies 8 and 6 and
       runs at distance 10 with the data in order. The run fails with the
       term removed
   * - 33
     - Sign-off of run closing found 25 ``rsp_data`` outputs 0.262 ns late at
       ss. The pins were driven through the output stage's 2:1 select after
       its two entries: the select flop ``head_q`` fanned out to 136 pins
       through about 3 ns of buffers, and the output budget leaves 6.5 ns
       after the clock.
     - serious
     - The shown entry drives ``rsp_data``, ``rsp_id``, ``rsp_tag`` and
       ``rsp_last`` straight from its flops (enable flops, whose enable holds
       ``rsp_ready``). The other entry holds a beat that arrives while the
       shown one waits, behind clock gates whose enables hold no fabric
       input, and moves up when the shown beat is taken. The ports behave as
       before and no cycle is added.
     - fixed in RTL
     - bench 12 of 12 on the RTL, with random ``rsp_ready`` stalls
       (``test=same_line``) and a full return buffer (``test=queue_full``).
       Setup at ss on the next routed run

Review of release 1.0
=====================

These cases were found in the RTL and constraints of release 1.0 after its
sign-off. Each changed the RTL or the constraints, and the layout was built
again from the result.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 8 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 34
     - Urgent entries of one rank and direction shared the round-robin
       pointer with every other grant of that kind. With requesters 2 to 7
       sending lines of one bank of rank 0 and requester 1 lines of the
       other banks, the bank was free only at slot 0 of each bundle, and
       the pointer, left after requester 1 by slots 1 to 3, gave slot 0 to
       requester 2 every time. Requesters 3 to 7 waited past the bound of
       A + ENTRIES frames.
     - serious
     - A register for each rank and direction names the requester with
       the oldest urgent ready entry, computed from the intake's age
       registers off the slot decision. That requester wins every slot of
       its kind in which it has an urgent candidate. The ages count on
       past A (section Fairness and aging).
     - fixed in RTL
     - ``test=starve``, busy-bank phases for writes and for reads, every
       grant of every requester held to A + ENTRIES frames. On release
       1.0's RTL the longest waits were 1,897 and 1,703 cycles against 720
   * - 35
     - A ring reset alone during the reload after a ctl reset started a
       transfer at every ring_clk edge of the reset, because the reload
       request comes through a synchroniser without reset. The payload
       was loaded from the reset shadow while the ctl side could still
       apply it.
     - serious
     - The transfer's busy flag is set in ring reset, so no transfer
       starts and the payload gate stays shut until the handshake is idle
       after release. The reload then runs again.
     - fixed in RTL
     - ``test=reset_ring``, ring resets asserted 1 ns before each ring_clk
       edge of the reload, and the ring's assertion that the payload holds
       while the ctl side sees the request. On release 1.0's RTL the
       assertion fires
   * - 36
     - The slot-table judge took ``rd_align`` raw, so ``rd_align`` 3, which
       acts as 2, made it refuse a legal table.
     - minor
     - The judge and the mode check take 3 as 2.
     - fixed in RTL
     - ``test=cl5_cwl6``, the table of read rank 0 at 0 and read rank 1 at
       10 with ``rd_align1`` 3 is accepted. On release 1.0's RTL it is
       refused
   * - 37
     - The payload exception of both modes selected ``u_ring/payload*``,
       but synthesis names most payload flops after ``cfg_loaded``, so 182
       of the 272 were timed as ordinary crossings with a same-edge hold
       check.
     - serious
     - The exception takes the registers that the payload clock gate
       drives, through the tree's buffers and gate copies. The hand-off
       SDC lists them by name, as found on the final netlist.
     - fixed in constraints
     - ``make sdc-check`` counts the payload flops from the gate by the
       timer and compares both ways. Its fault case with the old
       selection fails
   * - 38
     - The entry age held A + ENTRIES + 1 frame starts, but the fairness
       bound adds a frame for each refresh and ZQCS in the wait. At
       ``QUEUE_DEPTH`` 6 with ``trefi_cycles`` 236 and a ZQCS after every
       refresh the ages saturated, the critical-requester comparison saw
       them equal, and lower requesters were granted ahead of an older
       urgent line (5,116 cycles against a bound of 2,883).
     - serious
     - ``AGE_W`` holds the longest wait that the bound allows at the
       longest frame and the shortest supported ``trefi_cycles``
       (section Fairness and aging): 6 bits at depth 2, 7 at depth 6.
     - fixed in RTL
     - ``make bench-depth6``, test ``full_bank`` at ``QUEUE_DEPTH`` 6 with
       that traffic: no grant passes an older urgent ready line of its
       bank, and every wait is held to the bound. On the RTL before the
       mend it fails (5,116 cycles against 3,763, and 165 grants ahead of
       an older urgent line)

Review of release 1.1's layout
==============================

These cases were found in the layout of release 1.1's RTL (runs r13 and
r15) before its sign-off. The first changed the floorplan, and the layout
was built again from synthesis; the second and third changed the ECO's slew rounds.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 8 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 39
     - With pin bands of 58 um, the rows between the die's south edge and
       each return SRAM (74 um) carry every east-west route near the south
       edge within the SRAM's width, since the SRAM leaves no horizontal
       track over itself. Run r13's global-route stage cleared them only
       by dropping the clock rule from five clock nets, and its ECO's
       whole global route left 16 gcells there one or two tracks short
       and stopped before any detailed route.
     - serious
     - The south pin band is 71.8 um, two gcells deeper than the north
       one (section Floorplan of the specification).
     - fixed in floorplan
     - the global-route stages of runs r14 and r15: no overflow, every
       clock net keeps its rule; their ECOs' whole global routes: no
       overflow. Run r15's ECO's whole detailed route: 0 violations on the
       second, third and fourth builds, and its antenna rounds each routed
       to 0 on the third and fourth
   * - 40
     - The ECO's slew rounds stopped the stage when functional setup on
       their own extraction fell below 0 or when pins were left over the
       ECO's 0.60 ns target after five rounds, and no run of them had
       converged on this block (run r11 at 98b1b6e: 38 nets left, setup
       down to -0.079 ns). ``make signoff`` from a clean checkout then
       ended in the ECO with no sign-off and no record.
     - serious
     - Each round repairs functional setup under 0.21 ns by sizing and
       pin swaps; what the last round leaves is named (FLW-0918) and the
       stage writes its database, so that the sign-off command judges
       slew, timing and antennas on its own parasitics (flow/eco.mk,
       eco_slew.tcl).
     - fixed in flow
     - scratch copies of the platform's gcd example (README, own
       checks); run r15's third build (``make signoff``): its whole route
       read -0.137 ns in slew round 0, which stopped the stage before
       the mend, and the round repaired it to +0.256 ns before its route;
       on the fourth build, the ECO from its start, round 0 ran to its
       end and round 1 stopped on case 41
   * - 41
     - The ECO's second slew round stopped the stage with EST-0104
       ("inconsistent parasitics state") at its first resizer edit, after
       the first round's global route had estimated parasitics and the
       round had read its own extraction into the timer. ``make signoff``
       then ended in the ECO with no database (run r15's fourth build:
       round 1 judged 2,432 pins over 0.60 ns and setup -0.436 ns).
     - serious
     - The global router's critical-net mode, which made that estimate
       when the round's global route met congestion, is off for the
       rounds' global routes (eco_slew.tcl).
     - fixed in flow
     - a probe on run r15's fourth build's whole route: the next edits
       stop on EST-0104 without the setting and pass with it
       (runs/r15.rst, section Fourth build); no round after the first
       has yet run on the block with it

Sound on review
===============

The reviewers recomputed these and found them sound: DDR3L-800 timing at
3.125 ns, the 20-cycle round and 80% of the pin rate, tRRD and tFAW at 8 tCK
ACT spacing, refresh windows, the SRAM sizes and 1.90 mm2 of macros, the
4,240 by 1,210 um core, the pin counts (398 south, 327 north, 29 west),
half-cycle SRAM reads (dout1 0.34 to 0.53 ns after the falling edge, typical
only), the four-edge path from the DFI pins to the return SRAM, the instance
estimate, write-data pairing against deadlock, return-line reservation, and a
static IR estimate of about 10 mV with met5 straps fed at both ends.
