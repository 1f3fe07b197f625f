========================
Greenling-DDRC interface
========================

The controller has 754 signal pins: 398 DFI pins on the south edge, 327
fabric pins on the north edge, and 29 ring, clock, reset and scan pins on the
west end. All fabric and DFI ports are on ctl_clk, and each has a flop next to
its pin. The ring ports are on ring_clk. The schedule and the rules behind
the timing below are given in *Greenling-DDRC specification*.

In the tables, "reset" is the value of an output while its domain is in reset
and until the logic drives it otherwise. An input has no reset value.

Ports
=====

Clock, reset and scan (west)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``ctl_clk``
     - in
     - 1
     -
     -
     - controller clock, 12.5 ns in func, 50 ns in shift
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     -
     - reset of the ctl_clk domain, active low
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable and clock-gate test enable, 0 in func
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - test mode, bypasses the reset synchronisers, 0 in func
   * - ``scan_in[8:0]``
     - in
     - 9
     - see meaning
     -
     - scan chain inputs, chains 0 to 7 on ctl_clk, chain 8 on ring_clk
   * - ``scan_out[8:0]``
     - out
     - 9
     - see meaning
     - 0
     - scan chain outputs, same clocks as ``scan_in``

Register ring (west)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 100 ns in func, 50 ns in shift, asynchronous to ctl_clk
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - reset of the ring_clk domain, active low
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     -
     - serial data into the chain's most significant bit
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     -
     - shift the chain by one bit toward ``ring_out``
   * - ``ring_capture``
     - in
     - 1
     - ring_clk
     -
     - load the chain with the shadow and the status
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     -
     - copy the chain's writable part into the shadow and start a transfer
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - 0
     - chain bit 0, driven straight from its flop

Request (north)
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - ctl_clk
     -
     - a request is presented
   * - ``req_ready[7:0]``
     - out
     - 8
     - ctl_clk
     - 0
     - bit i: requester i's queue takes a request (registered)
   * - ``req_write``
     - in
     - 1
     - ctl_clk
     -
     - 1 = write, 0 = read
   * - ``req_id[2:0]``
     - in
     - 3
     - ctl_clk
     -
     - requester
   * - ``req_tag[3:0]``
     - in
     - 4
     - ctl_clk
     -
     - tag returned with a read's response
   * - ``req_addr[24:0]``
     - in
     - 25
     - ctl_clk
     -
     - line address (32-byte lines)

Write data (north)
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``wd_valid``
     - in
     - 1
     - ctl_clk
     -
     - a data beat is presented
   * - ``wd_ready``
     - out
     - 1
     - ctl_clk
     - 0
     - the write buffer takes a beat
   * - ``wd_data[127:0]``
     - in
     - 128
     - ctl_clk
     -
     - 16 bytes, byte k in bits 8k + 7 to 8k
   * - ``wd_strb[15:0]``
     - in
     - 16
     - ctl_clk
     -
     - bit k = 1 writes byte k
   * - ``wd_last``
     - in
     - 1
     - ctl_clk
     -
     - second beat of the line

Response (north)
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     - ctl_clk
     - 0
     - a response beat is presented
   * - ``rsp_ready``
     - in
     - 1
     - ctl_clk
     -
     - the fabric takes a beat
   * - ``rsp_data[127:0]``
     - out
     - 128
     - ctl_clk
     - 0
     - 16 bytes of the line, byte k in bits 8k + 7 to 8k
   * - ``rsp_id[2:0]``
     - out
     - 3
     - ctl_clk
     - 0
     - requester of the read
   * - ``rsp_tag[3:0]``
     - out
     - 4
     - ctl_clk
     - 0
     - the read's tag
   * - ``rsp_last``
     - out
     - 1
     - ctl_clk
     - 0
     - second beat of the line

While ``rsp_valid`` is low, ``rsp_data``, ``rsp_id``, ``rsp_tag`` and
``rsp_last`` hold the values of the last beat (0 after reset).

DFI command (south)
-------------------

N is 0 to 3, one set of ports per DFI phase. All are outputs on ctl_clk.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Width
     - Reset
     - Meaning
   * - ``dfi_address_pN``
     - 15
     - 0
     - row for ACT, column and A10 for CAS, mode value for MRS
   * - ``dfi_bank_pN``
     - 3
     - 0
     - bank, or mode register number for MRS
   * - ``dfi_ras_n_pN``
     - 1
     - 1
     - RAS#
   * - ``dfi_cas_n_pN``
     - 1
     - 1
     - CAS#
   * - ``dfi_we_n_pN``
     - 1
     - 1
     - WE#
   * - ``dfi_cs_n_pN``
     - 2
     - 11
     - chip select per rank, bit r for rank r
   * - ``dfi_cke_pN``
     - 2
     - 00
     - CKE per rank
   * - ``dfi_odt_pN``
     - 2
     - 00
     - ODT per rank
   * - ``dfi_reset_n_pN``
     - 1
     - 0
     - DRAM reset, active low

DFI write, read and status (south)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 54

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``dfi_wrdata_en_pN``
     - out
     - 1
     - 0
     - write data enable
   * - ``dfi_wrdata_pN``
     - out
     - 32
     - 0
     - write data of slice N
   * - ``dfi_wrdata_mask_pN``
     - out
     - 4
     - 0
     - bit j = 1 masks byte 4N + j
   * - ``dfi_rddata_en_pN``
     - out
     - 1
     - 0
     - read data enable
   * - ``dfi_rddata_pN``
     - in
     - 32
     -
     - read data of slice N
   * - ``dfi_rddata_valid_pN``
     - in
     - 1
     -
     - read data valid
   * - ``dfi_init_start``
     - out
     - 1
     - 0
     - asks the PHY to initialise
   * - ``dfi_init_complete``
     - in
     - 1
     -
     - PHY initialisation has finished

``dfi_address_pN``, ``dfi_bank_pN``, ``dfi_wrdata_pN`` and
``dfi_wrdata_mask_pN`` are 0 in reset. Between bursts ``dfi_wrdata_pN`` and
``dfi_wrdata_mask_pN`` hold the last burst.

Fabric channels
===============

Request channel
---------------

A request is transferred at a rising edge of ctl_clk with ``req_valid`` and
``req_ready[req_id]`` both high. ``req_ready`` is registered and never depends
on ``req_valid`` in the same cycle, so the fabric can choose which requester
to present from ``req_ready``. A request that was not transferred may be
changed or withdrawn.

``req_ready[i]`` already counts a request on its way into the queue. A
requester may send one request in each cycle in which its bit is high, and its
queue never takes more than ``QUEUE_DEPTH`` entries.

All eight bits are low while any of these holds:

* the ctl domain is in reset, or a reload after a ctl reset is not yet applied,
* a ring load is pending,
* the working ``enable`` is 0, or initialisation has not finished.

The bits follow these conditions one cycle late. A request accepted in the
cycle in which a load became pending is part of the work that the load drains.

Write data channel
------------------

A beat is transferred at a rising edge with ``wd_valid`` and ``wd_ready`` both
high. A line is two beats, bytes 0 to 15 first, with ``wd_last`` high on the
second beat only. ``wd_ready`` is high while a line slot is free and no reload
after a ctl reset is in progress. It does not depend on ``enable``, so data can
be sent before initialisation. It may be low before either beat of a line.

The buffer counts beats to find the end of a line and checks ``wd_last``
against the count.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Outcome
   * - first beat, ``wd_last`` low
     - taken as the first beat of a line
   * - second beat, ``wd_last`` high
     - taken, the line is complete
   * - first beat, ``wd_last`` high
     - transferred and dropped, ``wd_error`` set. The next beat is again a
       first beat.
   * - second beat, ``wd_last`` low
     - taken, the line is complete, ``wd_error`` set

The n-th complete data line belongs to the n-th accepted write request,
counted across all requesters in acceptance order. Data may come before or
after its request. A write is not granted before its line is complete.

Both counts start again at a ctl reset, so the fabric's port logic must be
reset with ``ctl_rst_n``. It drops every write whose request and whole data
line were not both transferred before the reset, and sends the first beat
after the reset as the first beat of a line.

Response channel
----------------

A beat is transferred at a rising edge with ``rsp_valid`` and ``rsp_ready``
both high. Once ``rsp_valid`` is high, ``rsp_valid``, ``rsp_data``,
``rsp_id``, ``rsp_tag`` and ``rsp_last`` stay stable until the beat is taken.
``rsp_ready`` may change in any cycle. It is sampled only by flops next to
its pin, and ``rsp_valid``, ``rsp_data``, ``rsp_id``, ``rsp_tag`` and
``rsp_last`` come straight from the output stage's flops.

Each read gets two beats, bytes 0 to 15 with ``rsp_last`` low, then bytes 16 to
31 with ``rsp_last`` high, with no other response between them. Both beats
carry the request's ``req_id`` and ``req_tag``. Responses come in the order of
their RD commands, which can differ from the request order of one requester.

Beats follow at full rate while ``rsp_ready`` is high. The output stage holds
two beats. A beat that finds both entries full is read again from the return
SRAMs, so after a stall up to 4 idle cycles can follow the held beats.

DFI conventions
===============

Every DFI output is registered next to its pin. Cycle numbers here are
cycles at the pins, and phase p of cycle c is tCK 4c + p.

Commands
--------

A command on phase N drives ``dfi_cs_n_pN`` low for its rank (both bits low
for MRS and ZQCL, the calibrated rank's bit alone for ZQCS) together with RAS#, CAS# and WE# on that phase. An idle
phase has ``dfi_cs_n_pN`` = 11 and RAS#, CAS# and WE# high. The phases of each
command are given in *Greenling-DDRC specification*, section Command phases.

.. list-table:: Command encoding
   :header-rows: 1

   * - Command
     - RAS# CAS# WE#
     - Address
     - Bank
   * - ACT
     - 0 1 1
     - row
     - bank
   * - RD, WR
     - 1 0 1, 1 0 0
     - ``{column[5:0], b, 3'b000}``, A10 = 0
     - bank
   * - RDA, WRA
     - 1 0 1, 1 0 0
     - ``{column[5:0], b, 3'b000}``, A10 = 1
     - bank
   * - REF
     - 0 0 1
     - 0
     - 0
   * - MRS
     - 0 0 0
     - ``mr0`` to ``mr3``
     - register number
   * - ZQCL
     - 1 1 0
     - A10 = 1
     - 0
   * - ZQCS
     - 1 1 0
     - A10 = 0
     - 0

Address bits not named in the table are 0, A12 included, so RD and WR run at
the burst length that ``mr0`` fixes. PRE is never issued, because every line
closes with auto-precharge. ``dfi_address_pN`` and ``dfi_bank_pN`` are 0 on
idle phases.

``dfi_cke_pN``, ``dfi_reset_n_pN`` and, outside writes, ``dfi_odt_pN`` carry
the same value on all four phases.

For each WR or WRA to rank r, ``dfi_odt_pN[r]`` is high from the phase of the
command for 6 tCK (ODTH8). The two windows of a line merge, so ODT is high
for 10 tCK per line. ODT is never raised for reads.

Write bursts
------------

``dfi_wrdata_en_p0`` to ``p3`` are all high in the cycle whose phase 0 is
tCK(WR) + ``tphy_wrlat``. ``dfi_wrdata_pN`` and ``dfi_wrdata_mask_pN`` carry
the burst one cycle later (tphy_wrdata is 4 tCK, a property of the PHY).
At the defaults a line in slot k of a write bundle at S has its enables in
cycles S + 2k + 2 and S + 2k + 3 and its data in S + 2k + 3 and S + 2k + 4.

Phase N carries slice N of the beat (bits 32N + 31 to 32N, bytes 4N to 4N + 3),
which is DRAM beats 2N (bits 15:0) and 2N + 1 (bits 31:16). The mask is the
inverse of ``wd_strb``, so bit j of ``dfi_wrdata_mask_pN`` is
``~wd_strb[4N + j]``.

Read bursts
-----------

``dfi_rddata_en_p0`` to ``p3`` are all high in the cycle whose phase 0 is
tCK(RD) + ``trddata_en``. At the defaults a line in slot k of a read bundle at
S has its enables in cycles S + 2k + 2 and S + 2k + 3.

The PHY returns each burst with ``dfi_rddata_valid_p0`` to ``p3`` all high in
one cycle, ``tphy_rdlat`` cycles after the enable, with slice N on phase N.
``tphy_rdlat`` may differ per rank, is 1 to 8 cycles, and the two ranks may
differ by at most 2. ``rd_align0`` and ``rd_align1`` are set to equalise them.
Bursts return in the order of their enables. The valid bits are 0 in every
other cycle. The controller ORs the four valid bits, and an assertion checks
that they are equal.

Initialisation handshake
------------------------

The controller raises ``dfi_init_start`` at the start of initialisation and,
once ``dfi_init_complete`` is high, runs the DRAM sequence of
*Greenling-DDRC specification*, section Initialisation. ``dfi_init_start``
falls in the fourth cycle after the first cycle in which
``dfi_init_complete`` is high (one cycle after it rises if
``dfi_init_complete`` is already high), and ``dfi_reset_n`` rises
``reset_wait_cycles`` cycles after ``dfi_init_start`` falls.
``dfi_init_complete`` must stay high afterwards.

In ctl reset, DFI holds ``dfi_reset_n`` 0, CKE 0, ``dfi_cs_n`` 11, RAS#,
CAS# and WE# 1, ODT 0 and all enables 0.

Register ring
=============

Chain
-----

The chain is a shift register of 280 bits, ``{cfg_t, status_t}`` from
``ddrc_pkg``. ``CFG_W`` = ``$bits(cfg_t)`` = 272 and ``STATUS_W`` = 8. Bit 0 is
the status LSB and is the flop that drives ``ring_out``. Bit 279 is the MSB of
``frame_cycles`` and takes ``ring_in``.

All controls are sampled at the rising edge of ring_clk.

.. list-table:: Ring controls
   :header-rows: 1
   :widths: 18 82

   * - Control
     - Action at the edge
   * - ``ring_shift``
     - chain <= {``ring_in``, chain[279:1]}
   * - ``ring_capture``
     - chain <= {shadow, status}
   * - ``ring_update``
     - shadow <= chain[279:8], and a transfer to the ctl side starts
   * - none
     - chain and shadow hold

At most one control should be high at an edge. If several are, capture takes
precedence over shift, and update copies the chain as it was before the edge.

Writing and reading
-------------------

To write, shift 280 bits in, starting with chain bit 0 (the status bits,
whose values are ignored) and ending with bit 279, then pulse ``ring_update``
for one cycle. To read, pulse ``ring_capture``. ``ring_out`` then shows bit 0,
and after i shifts it shows bit i. A read and a write can share one pass of
280 shifts.

A capture returns the shadow, which is the last value written, not the working
copy. After a load with a rejected mode field, slot table or
``zqcs_refreshes`` the shadow and the working copy differ until the next
accepted load. The status bits are passed through a register on
ctl_clk and a two-flop synchroniser on ring_clk, so a capture shows the status
of about three ring_clk cycles earlier.

Transfer
--------

A transfer copies the whole shadow to the ctl side with a four-phase request
and acknowledge. The payload flops have no reset and load only when a
transfer starts, which needs the request and the synchronised acknowledge
both low and the ring side out of reset, so the ctl side takes a whole load
or none. The ctl side copies the payload into its working copy only when
the load may be applied, then raises the acknowledge. The rule for applying
a load is given in *Greenling-DDRC specification*, section Register ring
loads.

A ring reset drops the request at once, and the ctl side can still apply the
load until it sees the request low, which takes up to three ctl_clk cycles.
The payload is held through the reset, and the first transfer after it
starts at the fourth rising edge of ring_clk after ``ring_rst_n`` rises at
the earliest. The whole-load-or-none rule therefore needs three ring_clk
periods to be longer than three ctl_clk periods (300 ns against 37.5 ns in
func), so it holds in func only.

An update during a transfer is kept and sent when the handshake has returned
to idle, with the shadow as it is at that moment. Several updates during one
transfer therefore result in one further transfer of the latest shadow.

Register map
------------

Units are tCK (3.125 ns), controller cycles (12.5 ns) or raw DRAM mode
register values. Mode fields (M) change only while the working ``enable`` is
0. Bit positions are chain bits.

.. list-table:: Writable fields (``cfg_t``)
   :header-rows: 1
   :widths: 20 12 7 12 12 5 32

   * - Field
     - Bits
     - Width
     - Unit
     - Reset
     - M
     - Meaning
   * - ``frame_cycles``
     - 279:274
     - 6
     - cycles
     - 40
     -
     - frame length
   * - ``bundle[3]``
     - 273:265
     - 9
     -
     - 1, 1, 0, 29
     -
     - bundle entry (enable, write, rank, start)
   * - ``bundle[2]``
     - 264:256
     - 9
     -
     - 1, 0, 1, 20
     -
     - bundle entry
   * - ``bundle[1]``
     - 255:247
     - 9
     -
     - 1, 1, 1, 9
     -
     - bundle entry
   * - ``bundle[0]``
     - 246:238
     - 9
     -
     - 1, 0, 0, 0
     -
     - bundle entry
   * - ``mr3``
     - 237:223
     - 15
     - raw
     - 0x0000
     - M
     - MR3 value
   * - ``mr2``
     - 222:208
     - 15
     - raw
     - 0x0080
     - M
     - MR2 value (CWL 5, extended temperature self-refresh)
   * - ``mr1``
     - 207:193
     - 15
     - raw
     - 0x0004
     - M
     - MR1 value (DLL on, AL 0, Rtt_Nom RZQ/4)
   * - ``mr0``
     - 192:178
     - 15
     - raw
     - 0x0320
     - M
     - MR0 value (BL8, CL 6, DLL reset, WR 5)
   * - ``tzqinit_cycles``
     - 177:170
     - 8
     - cycles
     - 128
     -
     - wait after ZQCL
   * - ``zqcs_refreshes``
     - 169:154
     - 16
     - refreshes
     - 32,768
     -
     - REF commands to one rank between two ZQCS, 0 is refused
   * - ``tzqcs_cycles``
     - 153:149
     - 5
     - cycles
     - 16
     -
     - quiet window after a ZQCS (tZQCS), 0 acts as 1
   * - ``tmod_cycles``
     - 148:145
     - 4
     - cycles
     - 3
     -
     - wait after MR0
   * - ``tmrd_cycles``
     - 144:141
     - 4
     - cycles
     - 1
     -
     - spacing of MRS commands
   * - ``txpr_cycles``
     - 140:133
     - 8
     - cycles
     - 22
     -
     - wait after CKE rises
   * - ``cke_wait_cycles``
     - 132:117
     - 16
     - cycles
     - 40,000
     -
     - CKE low after reset release
   * - ``reset_wait_cycles``
     - 116:101
     - 16
     - cycles
     - 16,000
     -
     - DRAM reset low time
   * - ``rd_align1``
     - 100:99
     - 2
     - cycles
     - 0
     - M
     - extra read delay of rank 1, 0 to 2 (3 acts as 2)
   * - ``rd_align0``
     - 98:97
     - 2
     - cycles
     - 0
     - M
     - extra read delay of rank 0, 0 to 2 (3 acts as 2)
   * - ``trddata_en``
     - 96:92
     - 5
     - tCK
     - 2
     - M
     - RD to ``dfi_rddata_en``
   * - ``tphy_wrlat``
     - 91:87
     - 5
     - tCK
     - 1
     - M
     - WR to ``dfi_wrdata_en``
   * - ``trefi_cycles``
     - 86:75
     - 12
     - cycles
     - 312
     -
     - refresh interval
   * - ``trfc``
     - 74:67
     - 8
     - tCK
     - 84
     -
     - tRFC
   * - ``tccd``
     - 66:63
     - 4
     - tCK
     - 4
     -
     - tCCD
   * - ``trtp``
     - 62:59
     - 4
     - tCK
     - 4
     -
     - tRTP
   * - ``twtr``
     - 58:55
     - 4
     - tCK
     - 4
     -
     - tWTR
   * - ``tfaw``
     - 54:49
     - 6
     - tCK
     - 16
     -
     - tFAW
   * - ``trrd``
     - 48:45
     - 4
     - tCK
     - 4
     -
     - tRRD
   * - ``trc``
     - 44:39
     - 6
     - tCK
     - 17
     -
     - tRC
   * - ``tras``
     - 38:34
     - 5
     - tCK
     - 12
     -
     - tRAS
   * - ``trp``
     - 33:30
     - 4
     - tCK
     - 5
     -
     - tRP
   * - ``trcd``
     - 29:26
     - 4
     - tCK
     - 5
     -
     - tRCD
   * - ``twr``
     - 25:22
     - 4
     - tCK
     - 5
     - M
     - tWR
   * - ``al``
     - 21:18
     - 4
     - tCK
     - 0
     - M
     - additive latency
   * - ``cwl``
     - 17:14
     - 4
     - tCK
     - 5
     - M
     - CAS write latency
   * - ``cl``
     - 13:10
     - 4
     - tCK
     - 6
     - M
     - CAS latency
   * - ``clear_status``
     - 9
     - 1
     -
     - 0
     -
     - 1 clears the sticky status bits when the load is applied
   * - ``enable``
     - 8
     - 1
     -
     - 0
     -
     - 1 runs the controller, a rise starts initialisation

Each bundle entry (``bundle_t``, 9 bits) holds, from its MSB, ``enable`` (1
bit), ``write`` (1 bit), ``rank`` (1 bit) and ``start`` (6 bits, cycles).
For ``bundle[i]`` with base bit B = 238 + 9i, ``start`` is bits B + 5 to B,
``rank`` is B + 6, ``write`` is B + 7 and ``enable`` is B + 8.

.. list-table:: Status fields (``status_t``, read only)
   :header-rows: 1
   :widths: 20 12 7 12 49

   * - Field
     - Bits
     - Width
     - Reset
     - Meaning
   * - ``reserved``
     - 7:4
     - 4
     - 0
     - read as 0
   * - ``wd_error``
     - 3
     - 1
     - 0
     - sticky, a write data beat disagreed with ``wd_last``
   * - ``load_error``
     - 2
     - 1
     - 0
     - sticky, a load kept old values (a mode field while enabled, a refused
       slot table or ``zqcs_refreshes`` 0)
   * - ``overlap_error``
     - 1
     - 1
     - 0
     - sticky, the overlap check delayed a bundle head
   * - ``init_done``
     - 0
     - 1
     - 0
     - initialisation has finished with the current enable

The testbench's second timing setting (run ``test=cl5_cwl6``) differs from the
defaults in these fields only: ``cl`` 5, ``cwl`` 6, ``trddata_en`` 1,
``tphy_wrlat`` 2, ``mr0`` 0x0310 (CL 5) and ``mr2`` 0x0088 (CWL 6).

Meeting requests
================

The table gives the outcome wherever two requests can meet on one address or
resource. Acceptance order is the order of transfers on ``req_``, one per
cycle at most.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - two reads to one line, any requesters
     - Free in order. Both return the line as stored when their RD was issued.
       Responses come in RD order.
   * - write, then read to one line, any requesters
     - The read is not granted before the write. It returns the written bytes
       merged with the old bytes where ``wd_strb`` was 0.
   * - read, then write to one line
     - The write is not granted before the read. The read returns the old line.
   * - two writes to one line
     - Granted in acceptance order. Each byte holds the last write that
       enabled it.
   * - requests to different lines, also in one bank
     - Free in order, subject to the slot table and the bank timers.
   * - write data before its request
     - Accepted while a line slot is free. It pairs with the next accepted
       write request of any requester.
   * - write data after its request
     - The write waits until its line is complete. Other entries go on. A
       pending ring load waits for it.
   * - requester's queue full
     - That requester's ``req_ready`` bit is low. The other requesters are
       still accepted.
   * - write buffer full (128 lines)
     - ``wd_ready`` is low until a slot is freed after its data has left on
       DFI. Write requests are still accepted and pair as data arrives.
   * - return buffer full, ``rsp_ready`` low
     - No read slot is decided, so read bundles stay empty while writes go on.
       No data is lost, and responses resume in order when ``rsp_ready``
       rises. The 64-cycle bound, which holds with the default slot table,
       does not apply.
   * - refresh against bundles
     - The refreshing rank's next bundle stays empty and its ACTs wait for
       tRFC. The other rank's bundles go on. Reads delayed by refresh are
       outside the 64-cycle bound, which holds with the default slot table.
   * - ring load against traffic
     - ``req_ready`` goes low, accepted writes still take data, queued work
       drains, no new bundle starts, and the load applies once nothing is in
       flight. A new frame then starts, and traffic resumes with the new
       values.
   * - mode field load while enabled
     - Changed mode fields keep their old values, the other fields apply, and
       ``load_error`` is set.
   * - load with a refused slot table or ``zqcs_refreshes`` 0
     - The old table or value stays, the other fields apply, and
       ``load_error`` is set.
   * - ring update during a transfer
     - The latest shadow is sent once the handshake is idle.
   * - ring reset during a transfer
     - The controller keeps its previous working copy or takes the whole
       load, never a mix.
   * - ctl reset with requests outstanding
     - Queued requests, write data and undelivered responses are lost. No
       response is given for requests accepted before the reset.
   * - ctl reset between a write's request and its data, or between the two
       beats of a line
     - The write is lost in the controller and the fabric, whose port logic
       follows ``ctl_rst_n``, drops it as well. Later lines pair with later
       requests, and the first beat after the reset starts a line.

PHY-edge pin order
==================

The DFI pins are placed on the south edge in the order below, west to east.
The pins of phases 0 and 1 come first, then the command pins of all four
phases with ``dfi_init_start`` and ``dfi_init_complete`` at mid-length, then
phases 2 and 3. Each phase group (71 pins) sits under the return slice of its
own column. Within it, byte j of the slice has its eight write data bits, its
mask bit and its eight read data bits side by side, and the write enable, read
enable and read valid of the phase follow the fourth byte. The table is
generated by the flow's pin-order script, whose notice forms its first
header row.

.. csv-table:: DFI pin order, west to east
   :file: ../flow/ddrc_dfi_order.csv
   :header-rows: 2
