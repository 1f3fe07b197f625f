============================
Greenling-DDRC specification
============================

Design
======

Greenling-DDRC is the DDR3L memory controller of the industrial PLC processor,
built for the 20-year mission-profile grade on sky130hd at 80 MHz. Eight
requesters (control cores and fieldbus DMA) share it through one request
channel. It drives an external x16 DDR3L with two ranks through a DFI 1:4 PHY.
Each 12.5 ns controller cycle carries four DRAM clocks (tCK 3.125 ns, 640 MT/s)
and at most 16 bytes on the pins.

The controller is one flat level, ``ddrc``, with eight SRAM macros and about
67,000 placed cells. Its ports, handshakes and ring registers are given in
*Greenling-DDRC interface*.

We use a fixed schedule so that read latency is predictable. Ranks alternate
in fixed read and write bundles, and each read-to-write turnaround is also a
rank switch, so the rank-to-rank gap hides the turnaround.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Contents
   * - Request intake
     - ``ddrc_intake``
     - request channel, eight per-requester queues of ``QUEUE_DEPTH`` entries,
       same-line hazard match, pairing of write requests with data lines,
       entry aging
   * - Bank trackers
     - ``ddrc_bank_tracker`` (16), ``ddrc_rank_timer`` (2)
     - open state of each bank with tRCD, tRAS, tRP, tRC, tWR and tRTP
       timers, and per rank tRRD, tFAW, tWTR, refresh interval, owed
       refreshes and tRFC
   * - Bundle sequencer
     - ``ddrc_sequencer``
     - slot table, slot selection, commands on the four DFI phases, overlap
       check, refresh and initialisation
   * - Data-path retimer
     - ``ddrc_retimer``
     - DFI output registers, write data and masks onto the phases, read data
       capture and per-rank alignment
   * - Buffers
     - ``ddrc_write_buffer``, ``ddrc_return_buffer``
     - the eight SRAMs, write-buffer free list and mask flops, return FIFO
       with line reservation, response output
   * - Register ring
     - ``ddrc_ring``
     - ring_clk chain and shadow, ctl_clk working copy, four-phase transfer

SRAMs, clock gates and synchronisers sit behind the wrappers
``ddrc_sram_512x32``, ``ddrc_sram_256x32``, ``ddrc_clock_gate``, ``ddrc_sync``
and ``ddrc_reset_sync``.

The bank trackers keep no row. Every line closes with auto-precharge, so a
stored row would never be read. The plan's unit table lists a row for each
bank, and this is a deviation from it.

``QUEUE_DEPTH`` may be set from 2 to 6 and does not change the round
throughput. Its effect on the size is given in section Size and outline.

The layout of release 1.1 is built from the RTL of commit 655cd3a. An RTL
change needs a reason from a report, a review or a failing test, and is
listed in the design review's tables.

Schedule
========

Lines, bundles and rounds
-------------------------

A line is 32 bytes, which is two BL8 bursts to one row. Every line is an ACT,
a CAS and a CAS with auto-precharge (closed page). Burst 0 carries bytes 0 to
15 of the line and burst 1 bytes 16 to 31.

* A bundle is four line slots (eight BL8 bursts) in one direction to one rank.
* A round is a read bundle on one rank followed by a write bundle on the
  other rank. It is 20 controller cycles long and never shrinks. Empty slots
  stay empty.
* A frame is two rounds (40 cycles by default): read rank 0, write rank 1,
  read rank 1, write rank 0.

All cycle numbers below are cycles at the DFI pins, counted from the start of
the frame. Phase p of cycle c is tCK 4c + p.

Slot timing
-----------

Slot k (0 to 3) of a bundle that starts in cycle S has its ACT in cycle
S + 2k on phase 0. The sequencer decides the slot in cycle S + 2k - 2 and holds
the decision in its grant register during cycle S + 2k - 1. The table gives
the defaults (CL 6, CWL 5, AL 0, tRCD 5) for the first round, with tCK counted
from the read bundle's first ACT.

.. list-table:: Bundle timing at the defaults
   :header-rows: 1

   * - Bundle, line k = 0..3
     - ACT
     - RD or WR
     - RDA or WRA
     - Data at the DRAM
   * - read rank 0, S = 0
     - tCK 8k, cycle 2k, phase 0
     - tCK 8k + 6, cycle 2k + 1, phase 2
     - tCK 8k + 10, cycle 2k + 2, phase 2
     - tCK 8k + 12 to 8k + 20, cycles 2k + 3 and 2k + 4
   * - write rank 1, S = 9
     - tCK 36 + 8k, cycle 9 + 2k, phase 0
     - tCK 43 + 8k, cycle 10 + 2k, phase 3
     - tCK 47 + 8k, cycle 11 + 2k, phase 3
     - tCK 48 + 8k to 56 + 8k, cycles 12 + 2k and 13 + 2k

The second round (read rank 1 at S = 20, write rank 0 at S = 29) repeats the
table 80 tCK later with the ranks exchanged.

.. list-table:: Round at the defaults
   :header-rows: 1

   * - Item
     - tCK
     - Cycles
   * - read data, rank 0
     - 12 to 44
     - 3 to 10
   * - rank-switch gap
     - 44 to 48
     - 11
   * - write data, rank 1
     - 48 to 80
     - 12 to 19
   * - next read bundle's first ACT (rank 1)
     - 80
     - 20
   * - next read bundle's first RD
     - 86
     - 21
   * - data cycles in one round
     - 64 of 80
     - 16 of 20 (80% of the pin rate)

The next read bundle is on the rank that was just written. Its first RD must
come at least tWTR after the end of the write data (tCK 80 + 4 = 84). With the
ACT in cycle 20 the RD falls at tCK 86. An ACT in cycle 19 would put it at tCK
82, so the round cannot be shorter than 20 cycles at the defaults.

At the defaults the four ACTs of one rank are 8 tCK apart, which meets tRRD
(4) and tFAW (16). A bundle's last CAS (RDA in cycle 8) shares a cycle with the
next bundle's first ACT only on other phases.

Command phases
--------------

Every burst starts on DFI phase 0, so 32-bit slice N of the data is DFI phase
N in both directions. The PHY must return each read burst starting on phase 0.

.. list-table:: Command phases
   :header-rows: 1

   * - Command
     - Phase
     - At the defaults
   * - ACT
     - 0
     - 0
   * - RD, RDA
     - (-RL) mod 4
     - 2
   * - WR, WRA
     - (-WL) mod 4
     - 3
   * - PRE, REF, MRS, ZQCL, ZQCS
     - 1
     - 1

RL is CL + AL and WL is CWL + AL. The sequencer places the CAS of a line at
``tRCD + ((-(tRCD + RL)) mod 4)`` tCK after its ACT for reads, and likewise with
WL for writes. The CAS with auto-precharge follows tCCD (4 tCK) later on the
same phase. Burst data then starts at the DRAM on phase 0.

Allowed timing settings
-----------------------

Phases 0 and 1 are taken by ACT and by PRE, REF, MRS and ZQCL, so the CAS phase
must be 2 or 3. This requires RL mod 4 to be 1 or 2 and WL mod 4 to be 1 or 2.
The sequencer supports a setting only when it also meets these rules:

* tRCD is at least 4 tCK,
* the CAS phase plus the DFI latency (``trddata_en`` for reads,
  ``tphy_wrlat`` for writes) is a multiple of 4, so the enables fall on
  phase 0. ``trddata_en = RL - 4`` and ``tphy_wrlat = WL - 4`` meet it,
* the WR offset from the ACT plus ``tphy_wrlat`` is at least 8 tCK.

The command pipeline reaches 7 cycles after the slot decision. Settings that
would need a later CAS or enable are clamped to it and are not supported.

The default slot table keeps its 20-cycle round only while both directions
place their data 12 tCK after the ACT. That holds when tRCD + RL and tRCD + WL
are both between 9 and 12. The settings that meet both rules at tCK 3.125 ns
are these.

.. list-table:: Allowed settings with the default slot table
   :header-rows: 1

   * - CL
     - CWL
     - AL
     - tRCD
     - RD phase
     - WR phase
     - trddata_en
     - tphy_wrlat
   * - 6
     - 5
     - 0
     - 4 to 6
     - 2
     - 3
     - 2
     - 1
   * - 5
     - 5
     - 0
     - 4 to 7
     - 3
     - 3
     - 1
     - 1
   * - 5
     - 6
     - 0
     - 4 to 6
     - 3
     - 2
     - 1
     - 2
   * - 6
     - 6
     - 0
     - 4 to 6
     - 2
     - 2
     - 2
     - 2

The first row is the default. The testbench's second setting is CL 5 and
CWL 6 (run ``test=cl5_cwl6``), which moves both CAS phases. Note that CWL 6 is
a JEDEC setting for faster clocks only. A device at tCK 3.125 ns runs at CWL 5,
and the second setting is meant for the testbench's DRAM model.

The sequencer adds AL into RL and WL, so an AL that keeps the phase rule
(CL 5 or CL 6 with AL 4) is placed by the same formulas. Such a setting moves
the data to 16 tCK after the ACT, adds a cycle of read latency and needs a
slot table of its own. It is not tested.

Other values of CL and CWL that meet the phase rule (CL 9 or 10) move the data
later and need a slot table of their own. The overlap check below keeps such a
table safe, but only the settings in the table are tested.

Bundle overlap check
--------------------

A bundle decides its four slots 0, 2, 4 and 6 cycles after its head, and the
sequencer takes no new head until 8 cycles after the previous one, whether or
not the previous bundle carried lines. Bundle starts must therefore be at
least 8 cycles apart.

The bus rules below are checked when a head is decided, against every line
already decided. The spacing runs from the second CAS of an earlier line to
the first CAS of the head. A table is also judged against the same rules when
it is loaded (section Slot table), with every bundle taken as full, so a
table that breaks them between consecutive bundles is refused before it runs,
whether or not traffic meets the conflict.

.. list-table:: Head spacing rules
   :header-rows: 1

   * - Earlier line
     - Head
     - Minimum spacing (tCK)
     - At the defaults
   * - RD, any rank
     - WR
     - RL + 6 - WL
     - 7
   * - WR, other rank
     - RD
     - WL + 6 - RL
     - 5
   * - RD, other rank
     - RD
     - 6
     - 6
   * - WR, other rank
     - WR
     - 6
     - 6
   * - RD, same rank
     - RD
     - tCCD
     - 4
   * - WR, same rank
     - WR
     - tCCD
     - 4
   * - WR, same rank
     - RD
     - WL + 4 + tWTR
     - 13

The head's ACT must also meet tRRD and tFAW of its rank. The plan lists the
first three bus rules. The WR to WR rule on the other rank is added, so that
a rank switch between writes leaves the same 2 tCK gap on the data bus as one
between reads.
The two CASes of one line are always 4 tCK apart, so tCCD is used only
between bundles.

With a table that passes the load rules at the timing in use and the
settings of section Allowed timing settings, no rule fails at run time,
because a bundle two places earlier is at least 16 cycles away. A table kept
by a refused load can fail a rule at the new timing (section Slot table). If
a rule fails, the head is delayed one cycle at a time until it holds, and the
sticky ``overlap_error`` status bit is set. The whole bundle moves with
its head and keeps its 2-cycle slot spacing. A head that arrives while an
earlier head is still delayed, including in the cycle in which that head
starts, is skipped, so that bundle is empty for this frame, and the error bit
is also set. The frame length stays
``frame_cycles``, and a bundle that runs past the end of the frame delays the
next frame's first head. A bundle that is left empty for a refresh or a ZQCS
is not checked.

Address map
===========

A request carries a line address ``req_addr[24:0]``. The byte address is
``{req_addr, 5'b00000}``, which covers 1 GB (two ranks of 4 Gb).

.. list-table:: Line address fields
   :header-rows: 1

   * - Bits
     - Field
     - DRAM use
   * - 2:0
     - bank
     - BA[2:0]
   * - 3
     - rank
     - chip select
   * - 9:4
     - column
     - line within the 2 KB row
   * - 24:10
     - row
     - A[14:0] of the ACT

Consecutive lines rotate over the eight banks and then the two ranks. Burst b
of a line uses column ``{column[5:0], b, 3'b000}`` (a 10-bit column address).

Slot table
==========

The slot table is part of the register ring. It holds ``frame_cycles`` and
four bundle entries. A bundle starts when the frame counter reaches its
``start``, so the index order of the entries does not matter.

.. list-table:: Bundle entry (``bundle_t``)
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - enable
     - 1
     - 1 = the bundle has slots, 0 = it is skipped
   * - write
     - 1
     - 1 = write bundle, 0 = read bundle
   * - rank
     - 1
     - rank of the bundle
   * - start
     - 6
     - pin cycle of the first ACT within the frame

.. list-table:: Default slot table
   :header-rows: 1

   * - Entry
     - enable
     - write
     - rank
     - start
   * - bundle[0]
     - 1
     - 0
     - 0
     - 0
   * - bundle[1]
     - 1
     - 1
     - 1
     - 9
   * - bundle[2]
     - 1
     - 0
     - 1
     - 20
   * - bundle[3]
     - 1
     - 1
     - 0
     - 29

``frame_cycles`` is 40 by default.

The table of a load is judged when the load is applied. It is refused when
any of these holds:

* the ``start`` of an enabled bundle is not below ``frame_cycles``,
* two enabled bundles have the same ``start``,
* two enabled bundles start less than 8 cycles apart, counted circularly
  across the end of the frame,
* two bundles that follow each other in start order (circularly) are closer
  than the distance N given below, with both taken as full bundles,
* one of the four kinds (rank 0 or 1, read or write) has no enabled bundle.

The last rule means that a table passes only with all four entries enabled,
one of each kind. A refused table leaves ``frame_cycles`` and all four
bundle entries as they were, the other fields of the load are applied as
usual, and the sticky ``load_error`` bit is set. The table is judged with the
timing fields that the same load leaves in the working copy, so a rejected
mode-field change is judged at the old CL, CWL, AL, ``rd_align0`` and
``rd_align1``. The kept table is not judged again at the new timing, so it
can reach the run-time overlap check (the default table at ``twtr`` 7, for
example). After a ctl reset the reload is judged in the same way,
against the default table.

For bundle i followed by bundle j at a distance of D cycles (``start`` of j
minus ``start`` of i, plus ``frame_cycles`` if that is negative), the rule
is D >= N, with N from the table below. X is (RDC + RL) - (WDC + WL), where
RDC and WDC are the RD and WR offsets from the ACT (tRCD plus the phase pad
of section Command phases), and c(v) is v/4 rounded up, or 0 for v <= 0.
Ri and Rj are the ``rd_align`` values of the ranks of bundle i and bundle j,
with 3 taken as 2.

.. list-table:: Minimum distance N between consecutive bundles (cycles)
   :header-rows: 1

   * - Earlier bundle
     - Next bundle
     - N
     - At the defaults
   * - read
     - read, other rank
     - the larger of 9 and 8 + Rj - Ri
     - 9
   * - write
     - write, other rank
     - 9
     - 9
   * - read
     - write, other rank
     - 8 + c(X + 2)
     - 9
   * - read
     - write, same rank
     - the larger of 8 + c(X + 2) and A
     - 9
   * - write
     - read, other rank
     - 8 + c(2 - X)
     - 9
   * - write
     - read, same rank
     - the larger of 8 + c(RL + tWTR - X) and A
     - 11

A is the larger of 8 + c(tRRD - 8) and c(tFAW), from the ACT spacing of the
rank.

The read to read rule also covers the return path. A read bundle's eight
enables fall in eight consecutive cycles, and the PHY returns each burst
``tphy_rdlat`` of its rank later. The PHY must return every burst in a cycle
of its own and in enable order, because the retimer takes each burst's rank
from the order of the RD commands. With the ranks' latencies set through ``rd_align_r =
max(tphy_rdlat) - tphy_rdlat_r``, bundle j returns Rj - Ri cycles sooner
relative to its enables than bundle i, so it must start at least 8 + Rj - Ri
cycles after bundle i. For example, at ``rd_align`` 0 for the earlier rank
and 2 for the later rank, N is 10. At a distance of 9 both ranks' bursts
would reach the pins in one cycle.

No other pair has a term of this kind. Read and write data use separate DFI
buses, and ``trddata_en`` and ``tphy_wrlat`` are the same for both ranks, so
they cancel between two bundles of one direction. The overlap check at run
time has no ``rd_align`` term, so only the load judge keeps the read returns
of consecutive read bundles apart.

The default table (distances 9, 11, 9 and 11) passes at any ``rd_align``
values, because no read bundle follows another. Every table that passes
runs without a head delay from the bundle before it, as long as the timing
it was judged with stays in place.

Slot selection and ordering
===========================

Selection
---------

The intake keeps each queued entry with registered flags for its rank,
direction, hazard wait and paired data. An entry is ready when it has no
pending same-line hazard and, for a write, its data line is complete. Each
cycle the trackers register a 16-bit vector of the banks that may take an ACT
at the next slot's time.

For each slot the sequencer picks, among ready entries of the bundle's rank
and direction whose bank is ready:

* the critical requester of the slot's kind, when it has an urgent candidate,
* otherwise an urgent entry ahead of any other,
* by round-robin over the eight requesters,
* oldest first within a requester.

Each requester offers its oldest candidate. The entries of one requester are
kept in age order, so that candidate is urgent whenever the requester has an
urgent candidate at all. The critical requester holds the oldest urgent ready
entry of the slot's rank and direction (section Fairness and aging).

The bank held in the decision register is masked out of the next ready vector
(a one-hot bypass), because that vector was computed from the tracker state
before the decision. A bank taken in a bundle is ready again for a later slot
only if its timers say so. A read slot is decided only while the return buffer
can reserve a line. That flag (``ret_space``) is registered and needs at least
two free lines, because one reservation can still be on its way when a slot
is decided.

Fairness and aging
------------------

Each queued entry has an age, the number of frame starts that it has seen in
the queue. An entry queued in the cycle of a frame start counts that frame
start. The ages are registers in the intake and go to the sequencer with the
entry flags. An entry turns urgent at age A, with A = 2 (``AGE_LIMIT`` in
``ddrc``). At the default frame this is 40 to 80 cycles after it was queued.
With A = 1 an entry queued just before a frame start would turn urgent almost
at once, and the bank reservations would cut the throughput. Urgency depends
on age only, not on readiness.

The age counts on past A and saturates at all ones. ``AGE_W`` is sized so
that no entry reaches the saturated value within the longest wait that the
second bound below allows. We take at most one refresh owed when a wait
starts, which the supported settings give, since a refresh and its ZQCS
window take at most a quarter of ``trefi_cycles``. In a wait of W frames a
rank then has at most W x ``frame_cycles`` / ``trefi_cycles`` + 1 refreshes,
and each ZQCS follows one of them or the refresh before, so R + Z is at most
2 x W x ``frame_cycles`` / ``trefi_cycles`` + 3. The wait is longest at the
longest frame (63 cycles) and the shortest ``trefi_cycles`` supported at the
default timing (236 cycles, section Refresh), where it is at most
(A + ENTRIES + 4) x 236 / 110 frames. ``ddrc`` takes this as ``AGE_SPAN``
(48 frames at depth 2, 116 at depth 6), and ``AGE_W`` holds AGE_SPAN + 1
below all ones (6 bits at depth 2, 7 bits at depths 3 to 6). The intake
refuses a narrower ``AGE_W`` at elaboration.

There is one round-robin pointer for each combination of rank and direction
(four pointers). A pointer moves on every grant of its own kind, so grants
in other bundles cannot keep skipping one requester.

For each kind, a register names the critical requester, the one that holds
the oldest urgent ready entry of that rank and direction (ties go to the
lowest requester). It is computed from the intake's registers in the cycle
before, so the age comparison stays off the slot decision. In a slot of its
kind the critical requester wins whenever it has an urgent candidate.
Otherwise urgent entries are picked by the pointer, and entries that are not
urgent by the pointer alone. The register lags a grant by one cycle, so a
critical requester can also win the next slot of the bundle in which its
oldest entry was granted.

A ready urgent entry wins over entries that are not urgent, and its bank is
reserved for it. Entries that are not urgent are masked from that bank until
it is granted. The reservation uses the entry flags of the cycle before.

Bounds
~~~~~~

The bounds are counted from the cycle in which the entry is queued (two
cycles after acceptance) to its slot decision (two cycles before its ACT at
the pins). They hold for a table that passes the load rules, at the default
timing, and for a read only while the return buffer can reserve a line
(``ret_space``), which is always the case while ``rsp_ready`` is high.

They rest on one property of the default timing. A bank is busy for at most
8 cycles after its ACT (a write line's ACT, WRA, write recovery and tRP take
30 tCK), and the bundles of one rank start at least 11 cycles apart. The last
ACT of a bundle is 6 cycles after its head, so every bank of the rank is
ready again by slot 2 of the rank's next bundle. It is ready at slot 0 unless
it was taken in slot 2 or 3 of the bundle before.

* A ready entry that competes only with entries that are not urgent is
  granted in the first bundle of its kind after it turned urgent, within
  A + 1 frames (119 cycles at the defaults) and one more frame for each
  refresh of its rank in the wait. Its reservation keeps its bank free from
  then on.
* Any ready entry X is granted within ENTRIES bundles of its kind after it
  is urgent. Let S be the set of queued entries that are at least as old as
  X. All ages advance together at frame starts and a new entry starts at
  age 0, below A, so no entry joins S while X waits. The critical entry C of
  X's kind, the oldest urgent ready entry, is in S. In a bundle of X's kind,
  take the first slot at which C's bank is ready. No line has taken that
  bank earlier in the bundle, so C is a candidate there and the first
  candidate of its requester, which wins the slot. Each such bundle
  therefore grants a member of S, and S starts with at most ENTRIES
  members, X among them. When X is the oldest, it is the critical entry.

The worst case of the second bound is an entry queued one cycle after a frame
start, of the kind whose bundle starts at offset 0 of the frame (read rank 0
in the default table). Its urgent flag is set in the cycle after its A-th
frame start, one cycle too late for the slot 0 decided at that frame start,
and in its last bundle its bank can be free only from slot 2. This gives a
wait of at most

   (A + ENTRIES + R + Z) x ``frame_cycles`` + 3 cycles

where R and Z are the refreshes and the ZQCS of the entry's rank during the
wait. At the defaults a refresh costs one bundle of each kind of its rank:
the head that claims it stays empty, and tRFC (21 cycles) blocks the ACTs of
the rank's next bundle, which has the other direction. A ZQCS leaves every
head empty from its REF to the end of its window, about 40 cycles at the
defaults, and costs up to one more frame.

.. list-table:: Second bound at the default frame
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - ENTRIES
     - No refresh in the wait
     - ``trefi_cycles`` 312
   * - 2 (built)
     - 16
     - 723 cycles
     - 843 cycles (R = 3)
   * - 6
     - 48
     - 2,003 cycles
     - 2,323 cycles (R = 8)

The bench run ``test=starve`` reads from bank 0 of rank 0 while other
requesters stream reads and writes to both ranks, or while the bank is taken
earlier in each bundle by reads that are not urgent. The busy-bank rows use
the traffic that stretches the second bound. Whenever its ``req_ready`` bit is
high, each of requesters 2 to 7 sends a line of bank 3 of rank 0, to a new row
each time, and requester 1 sends a line of another bank of rank 0. Bank 3 can
then take only one line in each bundle. Each write has its data line sent
ahead of the request, so it is ready when it is queued, and ``trefi_cycles``
is 4095, so refreshes are rare.

The bench holds the first bound at A + 1 frames (120 cycles) and the second
at A + ENTRIES frames (720 cycles, from the model's bounds table at the built
depth), with one frame more for each refresh in the wait. The second is
3 cycles inside the worst case derived above. Each busy-bank phase runs its
traffic for twice that bound and checks the wait of every grant of every
requester.

.. list-table:: Longest waits at ``QUEUE_DEPTH`` 2 (bench run ``test=starve``)
   :header-rows: 1

   * - Traffic
     - Bound held
     - Longest wait
   * - paced reads, competing entries not urgent
     - 120 cycles
     - 69 cycles
   * - bank taken ahead, competing entries not urgent
     - 120 cycles
     - 119 cycles
   * - saturating reads, competing entries urgent too
     - 720 cycles
     - 190 cycles
   * - busy bank, writes
     - 720 cycles
     - 497 cycles
   * - busy bank, reads
     - 720 cycles
     - 236 cycles
   * - one bank per kind, requesters 0 to 7 in random order
     - 720 cycles, and oldest urgent line first
     - 634 cycles

The run ``test=full_bank`` is built at ``QUEUE_DEPTH`` 6 (``make
bench-depth6``). Every requester keeps its entries full of ready writes to
one bank of one rank, with ``zqcs_refreshes`` 1, ``tzqcs_cycles`` 16 and
``trefi_cycles`` 236. It fails when a grant passes an urgent ready line of
the same bank that has seen more frame starts, or when a wait exceeds the
second bound with R and Z counted at the pins. The longest wait was 2,756
cycles against a bound of 2,963 at the default frame, and 4,595 against
5,673 at ``frame_cycles`` 63.

Same-line hazards
-----------------

Hazards are resolved in acceptance order across all requesters. One request
is accepted per cycle at most, so the acceptance order is total.

* A read waits until an older write to its line has been granted.
* A write waits until an older read or write to its line has been granted.
* Two reads to one line are free in order.

Same line means that all 25 address bits are equal. A request is checked
against every queued entry when it enters the queue, two cycles after
acceptance, and one requester's own entries are ordered the same way.

Once granted, DRAM order follows the bank's own serialisation. A bank takes no
new ACT until the previous line's CAS with auto-precharge has issued, so the
CAS order on a line is the grant order. The plan holds a read until the older
write's WR has issued. As built, the hazard is held in the intake only and
the bank keeps the order from the grant on, which gives the same DRAM order.
Requests to different lines are free in order, also within one requester.

Read responses return in the order of their RD commands. One requester's
responses can therefore return out of its request order. Each response carries
the request's ID and tag. Writes are posted and have no response.

Read latency
============

Read latency is counted from the cycle in which the request is transferred
(``req_valid`` and ``req_ready[req_id]`` high) to the cycle in which the first
beat of its response is presented (``rsp_valid`` high with ``rsp_last`` low).
With the default slot table, outside refresh of the read's rank and without
contention, no read waits more than 64 cycles. Contention means an older
same-line write, a queue or return buffer that is full, or other entries
competing for the read's slot.

.. list-table:: Read latency budget
   :header-rows: 1

   * - Step
     - Cycles
   * - acceptance to a queued, hazard-checked entry
     - 2
   * - wait for a slot of the rank's next read bundle (one every 40 cycles)
     - 34
   * - slot decision to ACT on DFI
     - 1
   * - ACT to first data at the DRAM (tRCD, CL and phase offsets)
     - 4
   * - PHY read latency, at most
     - 8
   * - DFI pins to return SRAM write
     - 4
   * - second burst of the line, SRAM write, read and half-cycle capture
     - 3
   * - response output register
     - 1
   * - total, against 64
     - 57

The PHY's latency runs from the read enable, which is two cycles after the
ACT and one cycle before the data reaches the DRAM. The ACT and PHY rows
together therefore overstate the path by two cycles.
The bench run ``test=latency`` reports ``read_latency_max``, which the
specification's limits hold to 64. It measured 53 cycles at ``QUEUE_DEPTH`` 4
and 2. The bench leaves out reads whose rank had a REF within 30 cycles
before their acceptance.

Read behind a same-line write
-----------------------------

A read that waits for an older write to its line is in contention with that
write, so the 64-cycle bound does not cover it. Its bound follows from the
write's slot wait and the next read bundle of the rank.

* The write is accepted in cycle a - 1 and just misses slot 3 of its rank's
  write bundle (decided in S + 4). It is granted in slot 0 of the next write
  bundle of that rank, decided in cycle S + 38.
* The read is accepted in cycle a = S + 4 and is ready two cycles after the
  write's grant.
* The rank's next read bundle starts 11 cycles after its write bundle, at
  S + 51. The write's bank is free again 8 cycles after its ACT (S + 40), so the
  read takes slot 0 with its ACT in cycle S + 51.
* ACT to first beat is 20 cycles by the budget above.

The first beat then comes S + 71 - (S + 4) = 67 cycles after acceptance. We set
the bound for this case at 70 cycles, with the write's data complete by the
time the write is queued and no other contention. The bench run
``test=same_line`` checks a write followed by a read to one line from one
requester against it. The longest such read took 63 cycles at
``QUEUE_DEPTH`` 4 and 2.

Buffers
=======

The write buffer holds 128 lines in four 256x32 SRAMs (slice N holds bits
32N + 31 to 32N). Data lines are accepted while a slot is free, before or
after their request. The n-th complete data line belongs to the n-th accepted
write request, counted across all requesters. The 32 mask bits of each line
slot are kept in flops beside the SRAMs. A slot is freed after its data has
left on DFI.

The write buffer finds line boundaries by counting beats and checks
``wd_last`` against the count:

* A beat that arrives as the first beat of a line with ``wd_last`` high is a
  stray second beat. It is transferred and dropped, and the count stays at
  the first beat.
* A second beat with ``wd_last`` low ends the line as usual.

Both cases set the sticky status bit ``wd_error``, which clears like the
other sticky bits when a load with ``clear_status`` 1 is applied.

The return buffer holds 256 lines in four 512x32 SRAMs as a FIFO in RD order.
A read slot is decided only with a line reserved, so a stalled response
channel leaves read bundles empty and never overflows the buffer. A line is
read out one cycle after its last beat is written, never in the same cycle.

Beats leave the return buffer through an output stage of two entries beside
the north pins. The shown entry drives ``rsp_data``, ``rsp_id``, ``rsp_tag``
and ``rsp_last`` straight from its flops. A beat read from the SRAMs is
written into the shown entry when it is empty or being taken, and into the
other entry otherwise; when the shown beat is taken, a waiting beat moves
up from the other entry. ``rsp_ready`` ends at the stage's flops next to its
pin (the two valid bits and the enables of the shown entry's enable flops),
so no clock gate enable or SRAM control depends on a fabric input. While
``rsp_ready`` stays high, a beat is taken in the same cycle as the next is
written, which keeps full rate. A beat that finds both entries full is dropped with every read behind
it and read again from the SRAMs. A line is released when its second beat
enters the output stage.

Read data path
==============

Read data enters at the pins, is registered, is aligned per rank by
``rd_align0`` or ``rd_align1`` whole cycles (0 to 2) and is written to the
return SRAMs at the fourth edge. This path cannot be pipelined further.

The PHY's read latency (``tphy_rdlat``, from the read enable to the valid
data) may differ per rank and is at most 8 cycles. The ring values are set so
that both ranks see one latency, ``rd_align_r = max(tphy_rdlat) -
tphy_rdlat_r``. PHYs whose rank latencies differ by more than two cycles are
not supported.

Both SRAM types give read data after the falling edge, so their output
registers sit next to dout1 and have half a cycle.

Pipeline timing
===============

The table gives every strobe between the units and every fixed latency of
the data path, in ctl_clk cycles. A slot is decided in cycle d, and edge n is
the rising edge that starts cycle n. The offsets marked "defaults" follow
from the CAS offsets and DFI latencies and move with them.

.. list-table:: Strobes and latencies
   :header-rows: 1
   :widths: 44 56

   * - Event
     - Timing
   * - request accepted on ``req_`` in cycle a
     - entry visible to the sequencer and hazard-checked in cycle a + 2
   * - ``accept_open`` falls (load pending, reload, enable or init)
     - ``req_ready`` low from the next cycle
   * - ``wb_line_valid`` high with an unpaired write
     - ``wb_line_take`` in the same cycle
   * - ``frame_start``
     - in the cycle whose decision has its ACT at pin cycle 0, two cycles
       ahead of it
   * - slot decided in cycle d
     - ``grant_valid``, ``grant`` and the ACT in the command register in
       d + 1, ACT at the pins in d + 2
   * - read slot decided in cycle d
     - ``rd_reserve`` with ID and tag in d + 2
   * - RD or RDA in the command register
     - ``rd_burst`` and ``rd_burst_rank`` in the same cycle (d + 2 and d + 3
       at the defaults)
   * - write burst b with its WR at the pins at tCK(WR_b)
     - ``wr_burst`` in cycle (tCK(WR_b) + ``tphy_wrlat``) / 4 - 3 (d + 1 and
       d + 2 at the defaults)
   * - ``wr_burst`` in cycle c
     - write buffer output in c + 3, ``dfi_wrdata_en`` at the pins in c + 3,
       data and mask at the pins in c + 4
   * - ``wr_burst`` of beat 1 in cycle c
     - its write slot is free from edge c + 2
   * - command register in cycle c
     - DFI pins in c + 1
   * - ``wd_`` beat accepted in cycle a
     - write SRAM written at edge a + 2. For the second beat, the mask row and
       the complete-line FIFO are written at edge a + 2 and
       ``wb_line_valid`` is high from cycle a + 2
   * - ``wd_`` beat in cycle a that disagrees with ``wd_last``
     - ``wd_error`` set at edge a + 1, in the ring's status after its
       synchroniser
   * - read burst at the DFI pins in cycle p, alignment r cycles
     - ``ret_wr`` in p + 1 + r, return SRAM written at edge p + 2 + r (the
       fourth edge after the pins at r = 2)
   * - second burst of a line written at edge n
     - first read of the line at edge n + 1
   * - first burst of a line at the DFI pins in cycle p
     - first ``rsp_valid`` beat in p + 6 + r, second beat in the next cycle
       while ``rsp_ready`` is high
   * - second beat of a line written into the response output stage at
       edge n
     - its return line is free from cycle n
   * - ``ret_space`` in cycle t
     - high when at most 254 lines were reserved and not free in t - 1
   * - ``dfi_init_complete``
     - seen by the sequencer one cycle later
   * - ``cfg_load_pending`` high for two cycles and the apply rule met
     - ``cfg_apply_ok`` in the next cycle, the load applied at the edge that
       ends it, and a settle cycle after it
   * - ``ring_update`` sampled
     - working copy and ``cfg_applied`` after 1 ring_clk cycle and 4 ctl_clk
       cycles (5 with a metastable synchroniser), plus any wait for
       ``cfg_apply_ok``. Handshake idle again after 9 ring_clk cycles
   * - ctl reset released
     - reload applied after about 4 ring_clk cycles and 5 ctl_clk cycles

Refresh
=======

Refresh is per rank. Each rank's interval counter starts when initialisation
ends and adds one owed refresh every ``trefi_cycles`` (312 cycles, tREFI
3.9 us for operation above 85 C), so the first refresh is owed after one full
interval. While the controller is not running (``enable`` 0 or
initialisation not finished), the counters are held and nothing is owed.

* A rank's next bundle head after a refresh is owed claims it, and that bundle
  stays empty. When 8 are owed, the claim is made at once without waiting for
  a head. Where the run-time overlap check delays or skips heads, which head
  claims a refresh is free within the DRAM's timing.
* REF goes out on phase 1 to that rank once the claim is 2 cycles old, all 8
  banks of the rank are closed with tRP and tRC met, and tRFC since the last
  REF has passed.
* tRFC (``trfc``, 84 tCK or 21 cycles) then blocks the rank's ACTs, and any
  of its slots whose ACT would fall inside tRFC stays empty.
* Further owed refreshes go out back to back, each tRFC after the last. The
  claim ends when none is owed.

The other rank's bundles go on. When both ranks have a REF ready in the same
cycle, rank 0 goes first. At most 8 refreshes are owed, as JEDEC allows.
A REF that is followed by a ZQCS (section ZQ calibration) holds back the
rank's further REFs until the ZQCS window has ended.

Settings are supported when ``trefi_cycles`` is at least 4 x (``trfc``/4 +
2 x ``tzqcs_cycles`` + 6). Legal field values outside this range can need
more refresh and calibration time than there is (for example
``trefi_cycles`` 103 with a ZQCS after every REF and ``tzqcs_cycles`` 31),
and then the queues never drain and a later load is never applied.

ZQ calibration
==============

The ZQCL of initialisation calibrates both ranks once. Drive and termination
then drift with temperature and voltage, so each rank is recalibrated with a
ZQCS after a programmed number of its own refreshes.

* Each rank counts the REF commands sent to it since its last ZQCS, or since
  the ZQCL of initialisation. The count is cleared while the controller is
  not running.
* The REF that brings the count to ``zqcs_refreshes`` (or past it, after a
  load that lowered the field) makes a ZQCS due for that rank. From that REF
  until the ZQCS window ends, every bundle head of either rank is left
  empty.
* The ZQCS goes out on phase 1 to that rank alone (CS# low for the rank,
  RAS# high, CAS# high, WE# low, A10 low, bank 0 and the other address bits
  0) once tRFC after the REF has passed, all banks of the rank are closed
  and no line of either rank is in flight, with every read burst returned
  and every write burst sent. The count of the rank then restarts at 0.
* In the ``tzqcs_cycles`` pin cycles after the cycle of the ZQCS (a value of
  0 acts as 1) no command goes to either rank and no data burst is on the
  bus. A REF of the other rank may go out before the ZQCS, never inside the
  window.

Only one rank calibrates at a time. If the other rank's count reaches its
limit while a ZQCS is due or its window runs, its own ZQCS follows once the
window has ended, with rank 0 first when both are due together.

At the defaults (``zqcs_refreshes`` 32,768 and tREFI 3.9 us) each rank is
calibrated about every 128 ms, and ``tzqcs_cycles`` 16 gives 64 tCK of tZQCS.
Reads that wait for a ZQCS window count as delayed by refresh, so the read
latency bound of section Read latency does not cover them. A load with
``zqcs_refreshes`` 0 keeps the old value and sets ``load_error``.

Initialisation
==============

Initialisation runs each time the working ``enable`` changes from 0 to 1,
including after a ctl reset whose reload carries enable 1. All wait counts
come from the ring, so the testbench can shorten them. MRS and ZQCL go to
both ranks together.

.. list-table:: Initialisation sequence
   :header-rows: 1

   * - Step
     - Action
     - Wait (ring field, default)
   * - 1
     - ``dfi_init_start`` high until ``dfi_init_complete`` is seen high,
       ``dfi_reset_n`` low, CKE low
     - set by the PHY
   * - 2
     - ``dfi_reset_n`` low, CKE low
     - ``reset_wait_cycles``, 16,000 (200 us)
   * - 3
     - ``dfi_reset_n`` high, CKE low
     - ``cke_wait_cycles``, 40,000 (500 us)
   * - 4
     - CKE high
     - ``txpr_cycles``, 22 (tXPR)
   * - 5
     - MRS to MR2, MR3, MR1 and MR0 with the ring's ``mr2``, ``mr3``, ``mr1``
       and ``mr0``
     - ``tmrd_cycles``, 1, after each of the first three, and
       ``tmod_cycles``, 3, after MR0
   * - 6
     - ZQCL
     - ``tzqinit_cycles``, 128 (512 tCK)
   * - 7
     - ``init_done`` set, requests accepted, refresh and ZQCS counts start.
       Pin cycle 0 of the first frame is the cycle after ``req_ready``
       rises.
     -

Each wait lasts exactly its programmed count of cycles, and a count of 0 acts
as 1. ``dfi_init_complete`` is registered, so the sequencer sees it one cycle
late.

RD and WR commands carry A12 = 0, so ``mr0`` must select a fixed burst
length of 8, as the default does. With the burst length chosen on the fly
the DRAM would run BC4.

While the working ``enable`` is 0, the controller holds ``dfi_reset_n`` and
CKE low and issues no commands, refresh included. Clearing ``enable``
therefore loses the DRAM contents. A load that clears it is applied like any
other load while running, so queued work drains first.

Register ring loads
===================

The ring's chain, shadow and transfer are given in *Greenling-DDRC interface*,
section Register ring. A load reaches the controller as follows:

#. ``ring_update`` copies the chain into the shadow and starts a transfer.
#. The ctl side sees the request and marks the load pending
   (``cfg_load_pending``). From the next cycle ``req_ready`` is low for all
   requesters. A request accepted in the cycle in which the load became
   pending is queued and served.
#. Writes already accepted still take their data on ``wd_``, and all queued
   work is served.
#. Once the queues have drained, the sequencer takes no new bundle head, so
   the bundle in progress ends and nothing new starts.
#. Once the load has been pending for two cycles, the sequencer raises
   ``cfg_apply_ok`` (registered) when the apply rule below holds, and the
   ring copies the payload into the working copy at the end of that cycle.
   The slot table and ``zqcs_refreshes`` are judged at that point.
#. The next two cycles are settle cycles. The frame counter is set to 0 and
   no bundle starts, so the timing derived from the new values is in place
   before the first slot. ``req_ready`` returns in the second of them if
   ``enable`` and ``init_done`` allow it, and pin cycle 0 of the new frame is
   the third cycle after ``req_ready`` returns.

.. list-table:: Apply rule
   :header-rows: 1
   :widths: 30 70

   * - State
     - ``cfg_apply_ok`` is given
   * - running (``enable`` 1, initialisation done)
     - in any cycle of the frame, with the queues empty, no bundle in
       progress and nothing in flight. The frame is cut there and restarts
       after the settle cycle.
   * - ``enable`` 0
     - as soon as nothing is in flight
   * - initialising
     - in any cycle, so that a PHY that never completes its handshake can be
       disabled

The queues count as empty (drained) when no entry is valid, the input
register is empty and every ``req_ready`` bit is low, because a request can
still arrive while one is high. Nothing is in flight when no decided line is
left in the command pipeline, all 16 banks are closed with tRP and tRC met, no
refresh is claimed or inside tRFC, no ZQCS is due or inside its window, every
reserved return line has received its data and no write burst is on its way.
Responses that wait for ``rsp_ready`` do not hold a load back.

While running, a load is applied at most 32 cycles after the queues have
drained, plus ``trfc``/4 + 3 cycles (rounded up) for each REF that a refresh
claim active at that time still sends, plus ``tzqcs_cycles`` + 2 cycles when
a ZQCS is due. Held heads make no new refresh claim, except when 8 refreshes
are owed. The bound holds for every table that passes the load rules, at any
position of its bundles in the frame.

Note that a pending load waits for the data of all queued writes and for
return-buffer space for all queued reads. A requester that never sends the
data of an accepted write therefore holds the load back.

The mode fields are the values that the DRAM's mode registers or the PHY also
hold: ``cl``, ``cwl``, ``al``, ``twr``, ``trddata_en``, ``tphy_wrlat``,
``rd_align0``, ``rd_align1`` and ``mr0`` to ``mr3``. They change only while the
working ``enable`` is 0 before the load. A load that would change one while
enabled keeps the old mode fields, applies the other fields, and sets the
sticky ``load_error`` bit. For ``rd_align0`` and ``rd_align1``, 2 and 3 count as
the same value. A load that repeats the current mode values while
enabled is accepted without an error. A load whose slot table is refused
(section Slot table), or whose ``zqcs_refreshes`` is 0, keeps the old table or
the old ``zqcs_refreshes`` in the same way and also sets ``load_error``. A change of mode fields therefore takes
two loads, the first with ``enable`` 0 and the second with the new values and
``enable`` 1, which reruns initialisation.

The other timing fields also change while running. Between a command before
the apply and one after it, the spacing meets the smaller of the old and the
new value of a changed timing field.

Sticky bits (``overlap_error``, ``load_error`` and ``wd_error``) clear when a
load with ``clear_status`` 1 is applied. If that load itself is rejected, ``load_error``
stays set, and an overlap error in the cycle of the clear also wins.

Resets
======

``ctl_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Assertion
passes straight through and release is synchronised by two flops in the
domain's own clock (``ddrc_reset_sync``). ``scan_mode`` bypasses the
synchronisers. Both clocks must run during their resets, and the lengths below
count cycles of a running clock. No port accepts a transfer while the logic
behind it is in reset.

.. list-table:: Reset behaviour
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour
   * - ctl alone
     - Every ctl_clk flop clears. Queued requests, buffered write data and
       responses not yet delivered are lost. ``req_ready``, ``wd_ready`` and
       ``rsp_valid`` are low, and DFI holds the DRAM in reset with CKE low.
       The working copy returns to the defaults with ``enable`` 0. After
       release the ctl side asks the ring for a reload, and the ring side
       answers with a fresh transfer of its shadow. ``req_ready`` and
       ``wd_ready`` stay low until that load is applied. If it carries
       ``enable`` 1, initialisation runs and ``req_ready`` rises when it ends.
       The fabric's port logic is reset with ``ctl_rst_n`` and drops every
       write whose request and whole data line were not both transferred.
       Both write channels start again at a line boundary.
   * - ring alone
     - The chain and the shadow return to the defaults, and the status bits
       read through the chain are 0 until the next capture. The working copy
       and all traffic are untouched. A transfer in progress ends with the
       controller holding either its previous working copy or the whole
       transferred load, never a mix. The payload flops have no reset and
       load only when a transfer starts, and no transfer starts while the
       ring side is in reset. A reload still asked for by the ctl side is
       sent, with the default shadow, at the fourth rising edge of ring_clk
       after ``ring_rst_n`` rises.
   * - both
     - Each side clears as above. The reload request is answered once the ring
       side is out of reset, so the controller ends with the default values
       and ``enable`` 0. The two resets may be released in either order.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Reason
   * - ``ctl_rst_n``
     - 8 ctl_clk cycles (100 ns)
     - The flops clear at once, but the SRAM macros' input registers have no
       reset and need two edges with their chip selects inactive. The length
       also covers the two release stages of the reset synchroniser, and
       every read burst enabled before the reset returns while it is
       asserted, since ``tphy_rdlat`` is at most 8.
   * - ``ring_rst_n``
     - 4 ring_clk cycles (400 ns)
     - The ring side's acknowledge, reload and status synchronisers have no
       reset and are flushed by the two release edges. The ctl side sees a
       fallen request within three ctl_clk cycles and leaves a pending load
       long before the ring side can start a new transfer.

After a ring reset the ring ignores ``ring_shift``, ``ring_capture`` and
``ring_update`` at the first two rising edges of ring_clk after
``ring_rst_n`` rises, and acts on them from the third. After a ctl reset a
request or data beat in the first cycle after release is not accepted, since
``req_ready`` and ``wd_ready`` are still low.

The write buffer pairs the n-th complete data line with the n-th write
request counted from reset, so a lone ctl reset must not leave half a write
in the fabric. A write whose request went through before the reset and whose
data did not, or the reverse, or a line cut between its two beats, is lost in
the controller. The fabric must drop it too, which it does when its port
logic follows ``ctl_rst_n``. Otherwise every later line pairs with the wrong
request. The first beat after a ctl reset is taken as the first beat of a
line.

The runs ``test=reset_ctl`` and ``test=reset_ring`` apply each reset alone in
mid-traffic, at its minimum length, in each cycle of a ring-to-ctl transfer,
and together from a random start state, with an access in the first cycle
after release.

Models
======

The same-line ordering and the slot pipeline are covered by two Murphi models,
run by ``make model`` and described in *Protocol models*. Both
ran without error (same_line 174,504 states, slot_pipeline 31,022 states),
and each of the five fault variants of ``make model-faults`` stopped with its
expected error. The rules that the models fixed are stated in this
specification. Where the RTL differs from the slot pipeline model, the models
document says so.

Size and outline
================

The planned size is about 67,000 placed cells (tap cells not counted), with
``QUEUE_DEPTH`` 2. The first plan of 37,000 rested on estimates that the first
synthesis did not bear out, so we corrected it to the measured count rather
than cut function: 55,000 at RTL freeze, and 66,810 in run closing after the
changes after freeze (enable flops in place of small clock gates, ZQCS and
the slot-table judge, 51,781 synthesized cells) and the rebuilt clock tree.
The outline stays the one fixed at freeze, at 48.2% placed utilisation with
taps in run final_eco. The changes after freeze grew the synthesized cells
from 0.42 to 0.51 mm2 (run final). Sized for 45%, that netlist would need a
die of 5.99 mm2, over the specification's goal of 5.77 mm2, so the outline
does not follow it, and the outline check (45 +- 2%) stays open. In run
final the flow reports 43% at floorplan, 45% with the taps, 46% after
placement, 47% after the clock tree and 48% after routing.

.. list-table:: Cells at the first synthesis (flow settings, run records qd2 and base)
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Synthesized cells
     - Placed cells
     - Tap cells
   * - 4
     - 60,280
     - 67,882
     - 51,749
   * - 2
     - 49,109
     - 54,904
     - 48,544

``QUEUE_DEPTH`` moves the intake most. Synthesized alone, the intake has
4,062, 11,823 and 22,160 cells at depths 2, 4 and 6. The hazard masks grow
with the square of the entry count, so a depth step costs about 6,500 placed
cells rather than the plan's 2,200. Depth 2 is the legal depth nearest the
first plan and is the default. Round throughput does not depend on it, and the
workload still gives 20-cycle rounds at depth 2.

The standard-cell area at depth 2 is 0.42 mm2 of logic and 0.07 mm2 for the
scan flops, against the plan's 0.41 mm2. The buffers are larger than
estimated because the write buffer keeps 4,096 mask flops and a 128-entry
line FIFO, and the return buffer a 256-line tag store.

The flow sizes the core from the synthesized netlist for 45% utilisation at an
aspect ratio of 3.5:1. Taps count in the utilisation. One tap (0.46 um) every
14 um of row fills a share t = 3.3% of the rows outside the macros. With
A_cells the synthesized cell area, A_scan the extra area of the scan flops
and A_sram the macro area,

.. math::

   A_{core} = \frac{1.05 \, A_{cells} + A_{scan} + (1 - t) \, A_{sram}}{0.45 - t},
   \qquad W = \sqrt{3.5 \, A_{core}}, \qquad H = \frac{W}{3.5}

where 1.05 is the flow's growth allowance on the cells. W is rounded to the
0.46 um site and H to the 2.72 um row.

.. list-table:: SRAM area
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.5
     - 4
     - 1.138
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.8 x 397.5
     - 4
     - 0.763
   * - total
     -
     - 8
     - 1.90

The plan used A_cells of about 0.41 mm2 without scan, growth or taps, which
gave A_core = 2.31 / 0.45 = 5.13 mm2, W = 4,240 um and H = 1,210 um. At
``QUEUE_DEPTH`` 2 the synthesized netlist has 0.42 mm2 of cells and 0.07 mm2
of scan, which gives a core of 4,441 by 1,270 um (die 4,462 by 1,292 um). The outline joins the
specification's limits at RTL freeze.

Floorplan
=========

The block sits between the DDR PHY to the south and the core cluster's fabric
to the north, which sets the long, narrow outline. It is read as four columns,
one per DFI phase, so each 32-bit slice runs straight from one edge to the
other.

.. list-table:: Bands, south to north
   :header-rows: 1
   :widths: 22 14 64

   * - Band
     - Height (um)
     - Contents
   * - south pin band
     - 71.8
     - DFI pins, read input and alignment registers under each return slice,
       DFI output registers
   * - return row
     - 416.5
     - return slices 0 to 3, orientation R0, din0 facing the DFI pins, dout1
       facing the centre
   * - centre band
     - H - 943.8, 327.2 at H = 1,271
     - SRAM output registers, return FIFO, intake queues, trackers and
       sequencer at mid-length, write-path retimer
   * - write row
     - 397.5
     - write slices 0 to 3, orientation MX, din0 facing the north pins, dout1
       facing the centre
   * - north pin band
     - 58
     - fabric pins, ``wd_`` input registers, ``rsp_`` output registers

The centre band takes whatever height the outline leaves, so the bands always
add up to the core height (71.8 + 416.5 + 327.2 + 397.5 + 58 = 1,271 um at
the core of the first synthesis). The south band carries the DFI pins'
registers and every east-west route near the south edge within each return
slice's width, since a return SRAM leaves no horizontal track over itself;
it is two gcells (13.8 um) deeper than the north band for that traffic
(run record Run r13, sections Global route and ECO of the rebuild). The flow puts the top
edge of each macro row on a 6.9 um grid (0.8 um above a multiple), which
can take up to 13.8 um from the centre band, and stops if the band is under
100 um.

Column N holds return slice N and write slice N one above the other. The west
end (250 um) holds the clock entry, the ring, the scan ports and the reset synchronisers,
and a margin of 60 um is kept at the east end. The remaining 3,930 um carry
four return macros (2,732.4 um) and three gaps between columns (1,197.6 um).
The gaps carry DFI command and write data to the south pins and response data
to the north pins, so each gap is at least 150 um and the one at mid-length
is wider.

The flow shares the width that is left between the three gaps in the ratio
1 : 1.5 : 1, with the widest at mid-length, and stops if a gap is under
150 um. At W = 4,240 um this gives 342 um, 513 um and 342 um. At the
placed core width of 4,441 um (``QUEUE_DEPTH`` 2) the same rule gives gaps of
about 400 um, 600 um and 400 um. Each write slice is centred over its return slice.

Each macro has address and control pins on both side edges (addr0, csb0 and
web0 on the left, addr1 and csb1 on the right, a few address bits on the top
and bottom). Each side therefore needs routing room and drivers next to the
address pins, because the SRAM Liberty limits their transition to 0.04 ns.

DFI pins are on the south edge in the PHY's order, request and DFI command
pins at mid-length, and ring, scan and clock pins on the west end. Signals
route on met1 to met4 and power on met4 and met5.

Clocking
========

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Domain
   * - ``ctl_clk``
     - 12.5 ns (80 MHz)
     - 50 ns
     - everything but the ring's serial side, SRAMs included
   * - ``ring_clk``
     - 100 ns (10 MHz)
     - 50 ns
     - ring chain, shadow and payload, asynchronous to ctl_clk

The modes are ``func`` and ``shift``. In func ring_clk runs at 10 MHz or
slower. In shift both clocks run at 50 ns from their own ports, and
``scan_en`` and ``scan_mode`` are 1. There are nine scan chains, eight on
ctl_clk and one on ring_clk, so no chain crosses clocks. Chains are stitched
by placement.

Timing is closed at ss, 1.60 V, 100 C, with 0.38 ns of setup uncertainty and
50 ps of hold uncertainty, 5% OCV and a 4% late aging derate on cells (late
cell derate 1.092). The aging derate applies to data and clock paths in setup
and to the capture clock in hold, at both corners. Placed slack at that
corner, with scan flops and clock gates in, must be within about 0.6 ns of
closing before routing starts.

Clock tree
----------

Both trees are built by our own script (flow/scripts/clock_trunk.tcl), stage
by stage, so that every branch has the same stages below its trunk. The
flow's tree builder is not run.

.. list-table:: ctl_clk stages, from the pin
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Cells
     - Place and load
   * - pin
     - 2 clkinv_16
     - at the west pin, each driving 1.1 mm of trunk to the feeder pair
   * - feeder
     - 2 clkinv_16
     - half way to mid-length, each driving 1.2 mm to two middle inverters
   * - middle
     - 4 clkinv_16
     - at mid-length, two for each half of the H
   * - half
     - 4 clkinv_16 on each side
     - in the channel between the two columns of the half
   * - column
     - 4 clkinv_16 for the centre band, 2 for each pin band
     - at the column centre, and at the band's edge in the half's channel
       for the pin bands, whose feeds run down the channel
   * - group
     - clkinv_4, fixed
     - at the middle of up to 10 middle stages within 250 um
   * - middle stage
     - sdlclkp_4, clkbuf_16 level buffer, or clkbuf_16 SRAM stage
     - at its group: a gate copy with up to 4 leaves within 100 um, a level
       buffer with up to 12 leaves within 200 um, or the stage in front of an
       SRAM clock pin
   * - leaf
     - clkbuf_8
     - up to 16 registers within 80 um (about 60 fF), or one SRAM clock pin

The trunk has five inverting stages and the group stage a sixth, so the
clock arrives upright at the middle stages. One clkinv_16 drives about
1.1 mm of double-width trunk and a few inputs within the 0.40 ns slew limit
at ss (about 0.35 pF, 0.37 ns from the ss Liberty), so the 2.3 mm from the
pin to mid-length needs the feeder half way. An inverting group stage costs
less than a clkbuf_16 (about 0.3 against 0.4 ns at 0.06 pF) and saves the
repeater that a non-inverting one would need for the clock's sense. The inverters
of a stage share their input, and each drives its own share of the next
stage's loads on a net of its own. No net has parallel drivers, because
OpenSTA gave the loads of such a net the slew of a single driver (0.97 ns at
ss where the four drivers showed 0.24 ns).

A gate whose registers lie far apart is copied once for each group of its
leaves, and each copy sits at its group with the shared enable, test enable
and clock. Gates serve only compact groups of about 16 registers or more.
Smaller or widely spread groups use enable flops (the working copy, the
intake fields and slots, the tag rows, the complete-line queue and the mask
rows), as the design review table gives.

After the tree, the balance step puts a delay cell (clkbuf_2,
clkdlybuf4s15, clkdlybuf4s25 or clkdlybuf4s50, 0.25 to 0.93 ns at ss) in
front of the middle stage of each branch whose latest register is reached
early, the longest that fits the gap to the latest branch, over up to six
rounds. ring_clk has the same branches below a four-stage trunk from its
west pin (two at the pin, a repeater pair half way, eight at the middle of
its group buffers), because the placer puts the ring's registers along the
centre band from about 900 to 2,800 um, next to the working copy that their
payload loads.

Every clock net above the leaf buffers (every net that drives a buffer, an
inverter or a clock gate) gets the double-width rule on met3 and met4.

.. list-table:: Routed clock figures, run final_eco (our clock report, flow's extraction)
   :header-rows: 1

   * - Clock and corner
     - Insertion (ns)
     - Skew (ns)
     - Worst slew (ns)
   * - ctl_clk, ss_100C_1v60
     - 3.510
     - 0.402
     - 0.369
   * - ctl_clk, tt_025C_1v80
     - 2.118
     - 0.234
     - 0.248
   * - ctl_clk, ff_n40C_1v95
     - 1.534
     - 0.168
     - 0.205
   * - ring_clk, ss_100C_1v60
     - 3.026
     - 0.505
     - 0.379
   * - ring_clk, tt_025C_1v80
     - 1.758
     - 0.271
     - 0.265
   * - ring_clk, ff_n40C_1v95
     - 1.243
     - 0.220
     - 0.217

In run closing, ring_clk's slew reached 0.521 ns at ss at the input of one
group stage, the group of the ring's reset synchroniser at the west pin.
The placer puts the ring's other registers at 900 to 2,800 um, so the
ring's middle stage sits there, and it drove this group over about 2.4 mm.
That group now hangs on a local pair of inverters off the pin stage,
balanced by delay cells (from run final on).

The leaves are sized from the typical corner. Register clock pins are held
to 150 ps at tt, which is about 0.22 ns at ss, because sky130hd clock
buffers are about 1.5 times slower at ss. A clkbuf_8 leaf with 40 flops
(0.092 pF) gives 0.26 ns at ss but 0.17 ns at tt, so leaves drive about
60 fF each instead.

Clock routing
-------------

Every clock net above the leaf buffers carries the rule ``clock_double``,
0.6 um wide with 0.6 um spacing on met3 and met4, which is twice the minimum
width and spacing of both layers. These nets are routed on met3 and met4
only (``set_routing_layers -clock met3-met4``), and the rule stays on them
from global routing to the end, through every incremental reroute, so that
their guides leave room for the wide wire.

The global router charges a rule net (w/2 + s + w_min/2) / pitch tracks on
each gcell edge, rounded up. That is 1.05 um over 0.68 um on met3 and over
0.92 um on met4, so two tracks on each layer. A 6.9 um gcell edge has about
ten met3 tracks and seven or eight met4 tracks, so it takes at most five
rule nets on met3 and three on met4, with nothing left for signals.

The router applies the clock layer range only to nets that it takes for
clock nets above the leaves. A clock net that drives a register clock pin
is a leaf to the router and is routed on met1 to met4. A rule net on met1 to met4 has two layers in each direction at
different costs (one track on met1 and met2, which the rule leaves at their
defaults, two on met3 and met4), and the router's demand for such nets
drifts upwards over its rounds. With the rule also on the 1,527 leaf nets of
run base, single gcell edges reached a demand of 411 tracks against a
capacity of 15, and overflow stayed until the router had taken the rule off
eight nets (GRT-0273). Therefore:

* no net above the leaves also drives a register clock pin;
* no leaf net carries the rule.

Run base had four builder nets that drove registers as well as a buffer.
Run closing has none.

The column centres of run base drove 50 to 74 rule nets each within 60 um.
In a global route with the rule on every net above the leaves, the busiest
edges near the centres carried five rule nets on met3 and three or four on
met4, which is the whole capacity of those layers, so the nets fit only by
spreading over the centre band. The first overflow then appears at the
return SRAMs' top edge. Its gcell row holds 0.8 um of the macro, so the
dout1 and clk1 pins there can leave it upwards only on the odd met4 track
that the router gives that row. Run base kept five to ten overflows on those
pins in every router setting tried, and none once the rule was taken off the
43 nets that ended within 34 um of that edge (20 um was not enough). Run
closing has 89 rule nets ending there and routed globally with no overflow,
so the clearance depends on the tree and is checked by the global route of
each run.

Pin-access stubs
~~~~~~~~~~~~~~~~

On met1 and met2 a clock net above the leaves has only the via stack and a
short stub at each pin. Its pins are the following.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Cell
     - Input
     - Output
   * - clkbuf_4, clkbuf_8, clkbuf_16
     - A on li1
     - X on li1
   * - clkinv_16
     - A on met1, 8.6 um long
     - Y on li1
   * - sdlclkp_4
     - CLK on met1, 1.2 um long
     - GCLK on li1
   * - clkdlybuf4s15, 18, 25, 50
     - A on li1
     - X on li1
   * - SRAM clk0, clk1
     - met3 (2 KB macro, clk0) or met4
     -

The site is 0.46 x 2.72 um. met2 tracks run at the site pitch, so the via
from a li1 or met1 pin lands on met2 inside the pin's own site and met1
needs no run of its own. met3 has four tracks over each cell row, but a
rule wire with its spacing takes two of them and the free pair can be
anywhere over the pin's row. The met2 stub from the via at the pin to the
via up to met3 is therefore at most one row (2.72 um) plus the 0.07 um end
extension of a 0.14 um wire at each end, **2.86 um** in all. An SRAM clock
pin is on met3 or met4 and needs no stub.

The clock routing report (flow/checks/clock_route_report.tcl) accepts on
met1 and met2 only vias and segments of at most 2.86 um that lie within
2.86 um of a pin of the net. Any other met1 or met2 segment is an
exception, as is a segment on another layer, a met3 or met4 segment under
0.6 um wide and a net without the rule. On the routed database of run base,
5,605 of the 10,122 met1 and met2 segments (7.0 mm) are stubs by this rule,
and 4,517 (28.6 mm, the longest 500 um) are not, on 833 of the 1,016 nets.

Clock cell spacing
~~~~~~~~~~~~~~~~~~

The clock route below opens met1 and met2 only in windows around the pins of
the rule nets. Its remaining conflicts lay where the windows of two
side-by-side clock cells met and near the grid's via stacks on the rails. We
therefore place every clock cell (every driver and load of a rule net) so
that no two of them have meeting windows and no window reaches a via stack.

The distance follows from the windows and the kit:

* A window reaches 1.2 um around a pin's access point. Where a grid pad on
  met3 lies within 2.0 um across and 1.5 um along, it reaches 2.4 um away
  from the pad and 0.4 um towards it.
* ``clock_double`` sets only met3 and met4, so met1 and met2 keep the
  spacing of the sky130_fd_sc_hd tech LEF, 0.14 um for wires under 3 um
  wide. Two windows are apart when 0.14 um lies between them, so access
  points of different cells must be 2 x 1.2 + 0.14 = **2.54 um** apart, or
  1.2 + 2.4 + 0.14 = 3.74 um where one window is stretched towards the
  other.
* An access point is the centre of a via cut on the pin, so it lies at
  least half a via1 cut (0.075 um) inside the pin's shapes. The router picks
  it later, so every such point of the pin counts. Where a pad is near, the
  window is taken as 2.4 um on the far side and 1.2 um on the pad's side.
* The stack under a met4 strap puts a met2 pad of 1.54 x 0.37 um on the
  rail. A window stays 0.14 um clear of it when the pin lies at least
  0.4 + 0.14 = **0.54 um** across from that pad, or when the window does not
  reach the rail in height (1.2 + 0.14 um from the pin).

Along a row, placement padding keeps the distance. Every clock cell carries
its diode on the left (below), and the left padding lies beyond the diode.

.. list-table:: Clock cell padding
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Left of the diode (sites)
     - Right (sites)
   * - clkbuf_16, clkinv_4, sdlclkp_4, clkbuf_2, clkdlybuf4s cells
     - 3
     - 3
   * - clkinv_16, clkinv_8
     - 3
     - 2
   * - clkbuf_8 leaf buffer (only A on a rule net)
     - 3
     - 0

The diode's pin reaches to 0.16 um from its left edge, so the left padding
is (1.27 - 0.16) / 0.46 rounded up. The right padding is found the same way
from the last windowed pin (0.16 to 0.25 um from the edge for the output
pins, and 0.405 um for the clkinv_16 input). Before the diodes exist, a cell's left
padding also holds the diode's two sites.

Padding does not act across rows, and pins in neighbouring rows can be
0.66 um apart in height. Every pair in the same and the adjacent rows is
therefore checked after legalisation. Pins two rows apart are at least
2.72 + 2 x 0.33 = 3.38 um apart, and a pad stretches windows only along the
row, so those never meet.

Every input pin on a rule net gets a sky130_fd_sc_hd__diode_2 (0.92 x 2.72 um,
2.50 um2, about 1 fF) abutting its cell's left edge, in the cell's row and
orientation, on the input's net, named ``clock_diode_<n>``. The clock route
sees the diode as one more pin of the net with a window of its own, so the
antenna protection does not depend on the route. The diode sits in the
cell's padding and moves with the cell.

The tree stage runs the step (``ddrc_space_clock_cells`` in
flow/scripts/clock_common.tcl) once every tree cell and delay cell is in
place, after the enable nets are buffered and before the setup and hold
repair:

#. The padding is set and the design legalised.
#. Each clock cell gets its diode, and every clock cell and diode is fixed
   (FIRM).
#. A cell whose windows meet another's, whose window reaches a via stack,
   or that does not fit (outside its row, on a fixed cell or macro, or in
   another clock cell's padding) moves with its diode to the nearest clear
   place within 6 rows and 80 sites. Where none is clear, it goes to the
   place with no meeting windows and the fewest windows on a stack, where a
   short pin's window counts for more than any number of windows of pins
   over 2.8 um (a window piece), because on a long pin the router's access
   point decides. This repeats up to three times.
#. The padding is set again, now on the diode's left and the cell's right,
   and the logic is legalised around the fixed clock cells.

The counts are reported again after the stage's last legalisation
(FLW-0933). Padding lasts only for the session that sets it, so the
global-route stage must set it again (``ddrc_pad_clock_cells``) before it
legalises, and it must be taken off (``ddrc_pad_clock_cells 0``) where
filler goes in beside the cells. The clock cells stay fixed, so later
legalisation does not move them.

.. list-table:: Spacing on run final's tree-stage database (step, timing
   repair and last legalisation applied in a separate session, 3 threads;
   clock figures from our clock report, func at ss, placement estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before
     - After
   * - Pairs of clock cells with meeting windows
     - 475
     - 0
   * - Windows on a via stack (on pins over 2.8 um)
     - 916 (311)
     - 116 (116)
   * - Rule-net input pins without a diode
     - 2,280
     - 0
   * - Clock diodes (area)
     - 0
     - 2,280 (5,705 um2)
   * - Clock cells moved (mean, largest)
     -
     - 1,590 (4.4 um, 28.0 um)
   * - Other cells moved (mean, largest)
     -
     - 3,577 (3.2 um, 21.8 um)
   * - ctl_clk insertion, skew (ns)
     - 3.811, 0.357
     - 3.945, 0.384
   * - ring_clk insertion, skew (ns)
     - 2.981, 0.320
     - 3.173, 0.362
   * - Worst setup, hold slack (ns)
     - 0.34, 0.04
     - 0.30, 0.05

About half of the insertion increase is the diodes' load: with them
disconnected, ctl_clk came to 3.873 ns and ring_clk to 3.075 ns. The
placement estimate was already over the 3.8 ns limit before the step. The
116 windows left on a stack are those of the A and Y pins of 58 of the 62
clkinv_16 trunk inverters. These pins run 10.2 um along the cell and reach
both rails, whose stacks alternate every 13.57 um (VDD and VSS straps), so
no place clears the whole of both pins together with the diode's pin. The
step keeps the diode's window clear and leaves the long pins to the
router's access point.

To test the rule against the router's own access points, we ran the
detailed router's pin access (``pin_access``, 3 threads, 6 minutes) on the
spaced database and drew every window with the clock route's own procedure
(``ddrc_pin_window``). No windows of different nets on different clock
cells met, except a diode's with its own cell's output at 376 cells, where
the cell's input window meets that output window as well. 8 windows, each
on a clkinv_16 pin, came within 0.14 um of a stack's met2 pad. On the
database before the step, the same check found 238 pairs of clock cells
with meeting windows of different nets and 272 windows at a stack. The
clock route on the spaced placement has not been run.

Clock route under windows
~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router has no layer range per net and leaves its guides where
that is cheaper. With every wire of run final_eco's ECO removed and only
the 857 clock nets above the leaves left to route, it still put 790
segments (4.3 mm) of them on met1 and met2 beyond the stub, on 458 nets: it
joins nearby pins along a cell row instead of climbing to met3. Cutting the
global router's guides below met3 to the stub (run final) did not change
that, so the stub rule cannot be met by guides alone.

The ECO therefore routes these nets first and alone, all in one call of the
detailed router (flow/scripts/clock_route.tcl), while met1 and met2 are
blocked outside windows:

* around each pin's preferred access points, 1.2 um each way, or around
  the whole pin, 1.0 um each way, where no access point is stored. Where a
  grid pad on met3 stands beside the access point, the window runs 2.4 um
  away from it and 0.4 um towards it, since the rule's spacing leaves no
  via site to met3 next to the pad.
* over every met1 or met2 shape, via and pin already there, 0.2 um around
  it, so that no wire or pin meets a blockage.

A window is cut into pieces of at most 2.80 um with a 0.1 um blockage
between them, so that any met1 or met2 wire inside it is a stub by the rule
above. Windows of different cells are parted where they meet, whatever
their nets, so that no wire runs from one cell's window into another's.
The windows of one cell's pins are not parted, because the input and
output pins of a clock gate or buffer stand side by side and parted windows
left them no legal access. met1 is also blocked over every li1 pin of
another net that meets a window, grown by 0.2 um (the via pad's overhang
and the met1 spacing), so that the signal route later finds those pins
free. An antenna diode of the tree (``clock_diode_<n>``) is a pin of its
clock net and gets a window like any other pin.

The routed clock nets are then held as special nets for the signal route
and its antenna rounds: their wires are copied into special wiring, the
rule is lifted, the guides and the database wires are set aside and their
pins are disconnected, and blockages in a ring 0.30 to 0.35 um around the
held met3 and met4 wires stand in for the rule's spacing. Since a held
net's pins are disconnected, no antenna round puts a diode on a clock net.
Their protection is the tree's diodes, and a clock net over the antenna
ratio after its route is reported as a miss, never mended with a diode.

Before the signal route, the clock route is judged alone by
``drt::check_drc`` in an openroad session of its own, on the database
written after the windows' blockages are removed. It passes when all of
the following hold.

.. list-table:: Pass conditions of the clock route
   :header-rows: 1
   :widths: 70 30

   * - Count
     - Limit
   * - markers naming a clock net with another clock net, a signal net or
       its pin, a supply or an unnamed shape
     - 0
   * - markers within one clock net
     - 36, as on release 1.0
   * - clock nets with met1 or met2 beyond a pin stub
     - 0
   * - clock nets over the antenna ratio (``check_antennas``)
     - 0

When the route fails, the ECO logs the figures (FLW-0913) and the fallback
(FLW-0915), and routes every net again from its guides as release 1.0's ECO
did, so the stage still gives a database. Its antenna rounds then see the
clock nets too, as they did in release 1.0.

The same check (3 threads) on two databases gave these counts.

.. list-table:: Clock route check
   :header-rows: 1
   :widths: 24 16 16 16 16 12

   * - Count
     - Release 1.0 (final_eco)
     - Run s8's ECO input
     - Run r11's global route
     - The same, diodes grouped with their cells
     - Limit
   * - all markers
     - 75
     - 34
     - 90
     - 25
     -
   * - with another clock net
     - 0
     - 0
     - 0
     - 0
     - 0
   * - with a signal net or its pin
     - 0
     - 0
     - 0
     - 0
     - 0
   * - with a supply
     - 0
     - 1 (met3 spacing to VSS)
     - 0
     - 0
     - 0
   * - within one clock net
     - 36 (met3 and met4 spacing)
     - 33
     - 90 (85 met3, 5 met4 spacing)
     - 25 (24 met3, 1 met4 spacing)
     - 36
   * - without a clock net
     - 39 (li1 and met1)
     - 0
     - 0
     - 0
     -
   * - nets beyond a pin stub
     - 487
     - 2
     - 1
     - 1
     - 0
   * - clock nets over the antenna ratio
     - 0
     - 2
     - 0
     - 0
     - 0

The second column is the clock route above, in one call at 4 threads on a
copy of run s8's first-session database with the clock wires removed,
before the tree had its diodes and spaced cells. It fails on the supply
marker, two nets whose met2 (3.54 um) and met1 (2.89 um) pieces run through
the window of the other pin of the same cell, and two nets over the
antenna ratio, so on that input the ECO would fall back to the whole
route. Cutting the windows of one cell on a common grid of 2.80 um pieces
instead, so that no run through them could pass the stub, did worse on the
same input: 119 markers (5 between two clock nets, 14 with a supply), 4
nets beyond a stub and 5 over the antenna ratio. The signal route and the
sign-off of a route that passes have not been run. The records of the
clock route attempts in runs/ give the earlier figures, and the clock
routing report stays open (``signoff/pending``).

The third column is the same route on run r11's global-route database
(6 threads, 886 s), where the tree stage had spaced the clock cells and
given every rule-net input its diode. The markers against supplies and
the antenna misses are gone, and no marker names a clock net with anything
else. It failed on 90 spacing markers within one clock net on met3 and
met4. Most lay at short met3 turns between a diode's pin and the input pin
it protects: the two windows were parted as those of different cells, so
the route joined the two pins of one net over met3 with the double-width
wire, and its turns came 0.12 to 0.15 um apart. A few lie at short jogs of
trunk wires between tracks.

The diode's window now shares the group of the cell whose input it
protects (``ddrc_window_group``), so the two pins join on met1 inside one
window. On the same database (fourth column, 6 threads, 263 s) the route
passes every count but one. One net (``ctl_clk_south_0_level_48_out``)
keeps four met2 pieces of 0.6 to 1.5 um away from its own pins, through
the windows of a delay cell in the next row whose input window is shifted
by a grid pad 1.8 um away. ``make clock-route-leftovers`` on those
databases lists each item.

The ECO of run r11 judged its own clock route once more (12 threads, on
its repaired and legalised database): 29 markers, all within one clock
net, no antenna miss, and 2 nets beyond a stub, the same
``ctl_clk_south_0_level_48_out`` and ``ctl_clk_column_0_south_net_1``. It
logged the fallback (FLW-0915) and routed every net again as release 1.0's
ECO did. This is the seventh attempt at the clock routing report, and it
missed by those two nets. Its incremental global route also lifted the
rule from 7 clock nets to ease congestion (GRT-0273), after the repairs had
changed 2,743 nets.

The ECO now guides its changed nets with one call of the global router,
which routes only nets without wires and leaves the clock nets' guides as
they were. Run again on run r11 at ce2777c, the ECO's clock route left 25
markers, all within one clock net, no antenna miss, and 1 net beyond a
stub (``ctl_clk_south_0_level_48_out``), the same figures as the fourth
column, and fell back once more. No clock net lost the rule in that
global route.

Port budgets
------------

In func the external delay is 4.4 ns for DFI, 5.6 ns for the fabric channels
and 50 ns of ring_clk for the ring, so each such port has a flop next to its
pin. In shift every port is budgeted at 40% of the 50 ns period (20 ns),
because a 50 ns external delay would leave nothing for the path.

Power
=====

Power uses met1 rails, met4 straps between the macros and met5 straps across
the whole block. The met5 straps connect to the macros' met4 rings. The block
is fed at the west and east ends of its met5 straps, where the chip's straps
continue, so the power sources for IR analysis are placed there.

Static IR estimate
------------------

The limit is 3% per rail, 54 mV at 1.80 V. We estimate the drop on met5,
where the current runs the length of the block.

The flow places met5 straps 1.6 um wide at a pitch of 27.2 um for each net.
The end-to-end resistance of a rail depends only on the aspect ratio, so the
estimate holds for any outline at 3.5:1.

.. list-table:: Static IR estimate
   :header-rows: 1

   * - Item
     - Value
   * - SRAM power, 8 macros at 5 mW (an estimate)
     - 40 mW
   * - standard-cell power at 80 MHz (an estimate until the workload's activity)
     - 30 mW
   * - current per rail at 1.80 V
     - 39 mA
   * - met5 strap, 1.6 um wide and 4,240 um long at 0.0285 ohm/sq
     - 75.5 ohm
   * - straps per rail at a 27.2 um pitch over 1,210 um
     - 44
   * - end-to-end resistance per rail
     - 1.72 ohm
   * - drop at mid-length, fed at both ends (I R / 8)
     - 8.4 mV
   * - met4, vias and met1 rails, allowance
     - 2 mV
   * - total per rail, against 54 mV
     - about 10 mV

The block's drop adds to the chip grid's drop up to the block's feed points,
so the 3% is shared between the two levels. Fed from one end only, the met5
drop would be I R / 2, about 34 mV, which leaves too little for the chip.
The figure is checked by the sign-off IR analysis on the routed block.
