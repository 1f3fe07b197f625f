Protocol models
===============

Two Murphi models cover the parts of the controller where the order of
requests is decided. ``same_line.m`` follows requests as messages from the
request channel to the response. ``slot_pipeline.m`` follows the bundle
sequencer cycle by cycle. Both are checked with Rumur by ``make model``,
which runs outside CI and fails on any error, on an unreached cover point or
when a model runs past five minutes. ``make model-faults`` removes one rule
at a time and passes only when the model stops with the expected error.

Same-line ordering
------------------

The model has two requesters with queues of depth 2, one input register,
and two lines in one bank. Entries keep the layout of the intake: position 0
is the oldest entry of its requester, and removing an entry moves the
younger ones of that requester down. Each entry holds its hazard mask, which
is set at enqueue against every queued entry to the same line when either
request is a write. The sequencer may grant any ready entry, which covers
the round-robin, the urgent-entry rule and the critical requester. A grant reaches the intake as a
message, and the line then passes through ACT, CAS and the return FIFO to
the response. A read reserves its return line when it is granted.

Write data is a version number of the line, counted from what the DRAM
holds, so a read is correct when it returns version 0 of its line at its
RD. A message that arrives in a state that does not expect it stops the
check, for example a grant to an empty entry or to one that still waits on
a hazard, an ACT to an open bank, a CAS to a closed bank, a RD without a
reserved return line, a response with no read outstanding, or a request
that enters a full queue.

The model checks:

- ownership: at most one write per line between grant and WR,
- data: every read returns the latest write accepted before it,
- order: no CAS issues while an older conflicting request to its line
  (either one a write) has not issued its own,
- deadlock: from every state all accepted requests can complete, and no
  state is stuck.

It leaves out write-data pairing (data comes with the request), ranks,
bundles and timing (the slot pipeline model has them), refresh and ring
loads. The completion check shows that the queues can always drain. It does
not show that a given request is served under every choice of grants,
because the aging rule that ensures that is not in the model.

Slot pipeline
-------------

The model steps one controller cycle per rule. It contains the slot table
with four bundles, the frame counter, the overlap check, the decision
register that also holds the ACT command, the registered bank-ready vector
with its one-hot bypass, and the trackers of two banks of rank 0. Rank 0
has a queue of three entries served oldest first. Rank 1 bundles are always
full and only occupy the data bus, which is enough for the cross-rank
spacing. Time is scaled so that the state space stays small:

.. list-table::
   :header-rows: 1

   * - quantity
     - specification
     - model
   * - line slots per bundle
     - 4
     - 2
   * - frame
     - 40 cycles
     - 24 cycles
   * - ACT to next ACT of a bank after a read line, after a write line
     - 5, 8 cycles
     - 3, 4 cycles
   * - ACT to first data, data cycles per line
     - 3, 2
     - 3, 2
   * - idle data cycles between lines: other rank, read to write, write to
       read on one rank
     - 1, 1, 3
     - 1, 1, 3

The ready vector registered at the end of a cycle tells whether a bank may
take an ACT two cycles later, which is a tracker count of at most 2. The
bank held in the decision register is masked out of it. Five slot tables
start the check: the scaled default, the rank 1 write bundle one cycle
early, that bundle disabled, the rank 0 write bundle two cycles late so that
the next frame's head is delayed, and the rank 0 write bundle programmed
ahead of the rank 1 read bundle.

The model checks that no ACT goes to a bank whose tracker has not expired,
that no ACT reaches a bank whose previous line has not issued its last CAS
(so the DRAM sees one bank's lines in grant order), that no data window
overlaps the one before or misses its turnaround gap, that slot decisions
are never in consecutive cycles, that the default table never sets the
sticky bit, and that every queued request can complete. It leaves out the
same-line hazards, tRRD, tFAW and refresh, the return buffer space and the
ring load at a frame boundary.

Decisions in the models
-----------------------

Some rules were open when the models were written. The models fix them as
follows. The specification states the rules as built, and the RTL differs
from the slot pipeline model in the first two.

- The overlap check compares a bundle head with the last slot of the
  previous enabled bundle as programmed and as already delayed, whether or
  not that slot carried a line. The whole bundle moves by the delay, not
  its head alone, because a delayed head would otherwise collide with its
  own second line. The RTL also moves the whole bundle, but it checks the
  bus rules only against lines already decided, and it keeps the 8-cycle
  head spacing whether or not slots carried lines.
- The first bundle of a frame is checked against the last bundle of the
  frame before, so a late last bundle delays the next frame's head. A bundle
  that no longer fits before the end of the frame is left empty for that
  frame and the sticky bit is set. The RTL has no such cut. A bundle may run
  past the end of the frame and then delays the next frame's first head,
  and a head is skipped only when it arrives while an earlier head is still
  delayed. The model does not cover that rule.
- The spacing rule keeps slot decisions at least two cycles apart, which is
  what the one-hot bypass needs. A bypass over one cycle is not enough for
  decisions in consecutive cycles.
- The intake checks hazards only against queued entries. A request is
  therefore ordered behind an older one to its line only until that one is
  granted, and from then on by its bank. The bank must not be granted a new
  line until the previous line on it has issued its CAS commands. At the
  default timings the next decision for a bank comes after the previous
  line's RDA or WRA.
- A slot table that disables every bundle of one rank and direction leaves
  those requests queued for ever. A variant of the slot pipeline model with
  the rank 0 write bundle disabled fails its completion check. Such a table
  is a programming error, and the specification says so.

Results
-------

Both models were run with Rumur 2025.02.02 and gcc ``-O2 -mcx16`` on four
threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - same_line
     - 174,504
     - 566,794
     - 6 s
     - no error, all cover points reached
   * - slot_pipeline
     - 31,022
     - 68,838
     - 3 s
     - no error, all cover points reached

``make model-faults`` builds each fault variant, and each stops with its
error. Every counterexample is a case in a bench run.

.. list-table::
   :header-rows: 1

   * - variant
     - error
     - counterexample and testbench case
   * - hazard mask ignored
     - same-line CAS ahead of an older conflicting request
     - One requester reads a line and then writes it. The write is granted
       first and its WR issues before the read's RD, so the read would
       return the new data. Case: read then write to one line from one
       requester, with the write slot due first. The read must return the
       old data (``test=same_line``).
   * - bank granted while a line is in flight
     - one write in flight per line
     - Requester 1 writes a line and requester 0 then writes the same line.
       Once the first write is granted, the second has no hazard left and is
       granted before the first WR. Case: back-to-back writes to one line
       from two requesters. The DRAM must see the WRs in acceptance order
       and keep the second write's data (``test=same_line``).
   * - ``req_ready`` ignores the input register
     - request enters a full queue
     - One requester sends three requests in consecutive cycles at depth 2,
       and the third is accepted while the second is still in the input
       register. Case: back-to-back requests to one requester
       (``test=queue_full``, at the built ``QUEUE_DEPTH``).
   * - one-hot bypass removed
     - ACT to a bank that is not ready
     - Two writes to bank 0 of rank 0 take both slots of the rank 0 write
       bundle. The ready vector for the second slot was computed before the
       first ACT reached the tracker. Case: two lines to one bank of one
       rank in consecutive slots (lines 0x0000000 and 0x0000010), with the
       DRAM model's tRC and open-bank checks (``test=stale_pair``).
   * - overlap check removed
     - data-bus overlap or missing turnaround gap
     - The rank 1 write bundle is programmed one cycle early, and a rank 0
       read in the last slot of the read bundle is followed by rank 1 write
       data without the rank-switch gap. Case: the same mis-programmed table
       in the testbench (``test=bad_table``), which the load judge now
       refuses, so no bench run reaches the run-time head delay.
