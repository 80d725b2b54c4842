======================
kokopo-pdcch interface
======================

This is what the block shows at its ports and registers. A bench that follows
it needs nothing else, apart from the arithmetic in the specification
(doc/plan.rst), which the reference model implements.

Ports
=====

Every output comes straight from a flop. Every input is registered before it
fans out, except ``dec_req_ready`` and ``dec_llr_ready``, which enable their
channel's output registers directly, and ``fft_valid``, which also reaches the
``fft_ready`` register through a few gates within its 380 ps budget.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``axi_clk_en``
     - in
     - 1
     - clk
     - sampled high by the ``clk`` edge one before each AXI clock edge, low at the others
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, synchronous
   * - ``axi_aresetn``
     - in
     - 1
     - axi_clk
     - AXI reset, active low, synchronous
   * - ``fft_valid``, ``fft_ready``
     - in, out
     - 1, 1
     - clk
     - RE stream handshake
   * - ``fft_data``
     - in
     - 64
     - clk
     - antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q from bit 0, 16 bits each
   * - ``fft_first``, ``fft_last``
     - in
     - 1, 1
     - clk
     - first and last RE of a CORESET
   * - ``dec_req_valid``, ``dec_req_ready``
     - out, in
     - 1, 1
     - clk
     - candidate header handshake
   * - ``dec_req_data``
     - out
     - 64
     - clk
     - candidate header
   * - ``dec_llr_valid``, ``dec_llr_ready``
     - out, in
     - 1, 1
     - clk
     - LLR word handshake
   * - ``dec_llr_data``, ``dec_llr_last``
     - out
     - 128, 1
     - clk
     - LLR word, last word of the candidate
   * - ``dec_res_valid``, ``dec_res_ready``
     - in, out
     - 1, 1
     - clk
     - decode result handshake
   * - ``dec_res_pass``, ``dec_res_tag``
     - in
     - 1, 8
     - clk
     - CRC passed, tag of the candidate
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     -
     -
     - axi_clk
     - AXI4-Lite slave: 12-bit addresses, 32-bit data, ``wstrb``, ``bresp`` and ``rresp``, no ``prot``
   * - ``coreset_start``
     - in
     - 1
     - axi_clk
     - start request: each ``axi_clk`` edge that samples it high is one request
   * - ``coreset_done``
     - out
     - 1
     - axi_clk
     - high for one ``axi_clk`` cycle when a CORESET's issue has ended
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - clk
     - scan shift; ``scan_en`` is 0 in functional mode

Streams
=======

Every stream uses valid/ready. A transfer happens at a ``clk`` edge where both
are high. A sender that raises valid keeps it and its data until the transfer.

FFT stream
----------

``fft_ready`` is low while no CORESET is accepted, during a core reset and while
the channel estimator prepares its sequences (up to about 95 cycles after the
accept for a gapped CORESET, while it also reads the bitmap; a gap never
lowers it within a CORESET). After a start the block takes and
drops REs until one comes with ``fft_first``, and takes that one and the rest
of the CORESET, 12 n_rb n_sym REs in all. ``fft_last`` on any other RE of the
CORESET, or missing on the last, sets the ``stream_error`` flag. Once risen,
``fft_ready`` stays high until the CORESET's last RE has been accepted at the
port, whatever the pattern of ``fft_valid``, and is low in the cycle after
that transfer, so no RE beyond the last is taken until the next start. Only a
core reset, which abandons the CORESET, lowers it earlier. Releases up to 1.2
instead held one RE in reserve: while the last RE was owed and not offered,
``fft_ready`` alternated low and high.

Candidate header
----------------

.. list-table::
   :header-rows: 1

   * - bits of ``dec_req_data``
     - field
   * - 5:0
     - candidate index in the table
   * - 6
     - LLR bank
   * - 7
     - generation (flips at each core reset; 0 after a reset in which both were active together)
   * - 10:8
     - aggregation level code, L = 1 << code
   * - 15:11
     - first CCE
   * - 43:16
     - score
   * - 50:44
     - LLR words minus one (6L - 1)
   * - 58:51
     - CORESET sequence number, counting accepted starts from 0 after the core reset
   * - 63:59
     - 0

Bits 7:0 are the candidate's tag. The decoder returns it on ``dec_res_tag``.

LLR words and result
--------------------

The LLR words of a candidate follow its header, and only after the header has
been taken. ``dec_llr_last`` marks the 6L-th. Word order and format are in the
specification. ``dec_res_ready`` is high exactly while a result is owed: from
the cycle after the candidate's last word is taken until the result is taken.
A result whose tag differs from the owed candidate's is taken as a failure and
sets the ``tag_mismatch`` flag. After the edge that takes a result, the next
header, the first of the next bank included, is taken at the latest at the
fourth edge when ``dec_req_ready`` is high.

AXI4-Lite
=========

The slave takes one write and one read at a time. ``AWREADY`` and ``WREADY``
rise independently when no write response is owed, so address and data may
come in either order or together. The write takes effect at the edge after the
second of them is taken, the same edge at which ``BVALID`` rises, and the next
write is taken only after ``BREADY``. ``WSTRB`` selects the bytes that are written. A
read is taken with ``ARREADY`` and answered at the next edge. Every response is
OKAY. Registers are 32-bit words, and address bits 1:0 are ignored. An
address that names no register reads 0 and ignores writes.

``STATUS``, ``FLAGS``, ``COUNT`` and the neighbor masks change on their own,
and a read returns them as they stood at the edge that took its address (a
start sampled at that same edge is not yet seen). The other registers change
only by writes. When a write and a read of one register are taken at the same
edge the read returns the old value. A read taken at the edge at which a write
takes effect returns the new value. Writes to configuration or the candidate table never
affect a CORESET that has been accepted, because the block works from its own
copies, and take effect for the next start.

Registers
=========

Addresses are byte addresses. Unlisted bits read 0. All reset values are 0
except ``ID``, ``CORESET3`` and ``CORESET4``, whose reset value is the all-ones
bitmap of a contiguous CORESET.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4B50_0001
   * - 0x004
     - STATUS
     - RO
     - 0 start pending, 1 input busy, 2 demodulation busy, 3 bank 0 busy, 4 bank 1 busy, 5 core in reset
   * - 0x008
     - FLAGS
     - W1C
     - 0 start_overrun, 1 start_ignored, 2 stream_error, 3 tag_mismatch, 4 map_error. A flag set at the edge at which a write clears it stays set.
   * - 0x00C
     - COUNT
     - RO
     - 7:0 CORESETs accepted, 15:8 CORESETs done, both since the core reset
   * - 0x010
     - CORESET0
     - RW
     - 7:0 n_rb, 9:8 n_sym, 12 interleaved, 18:16 bundle size L, 22:20 interleaver size R
   * - 0x014
     - CORESET1
     - RW
     - 8:0 n_shift, 19:16 first symbol, 31:24 slot n_s
   * - 0x018
     - SERV
     - RW
     - 15:0 serving scrambling ID
   * - 0x01C
     - NBR0
     - RW
     - 15:0 neighbor 0 scrambling ID, 16 enable
   * - 0x020
     - NBR1
     - RW
     - 15:0 neighbor 1 scrambling ID, 16 enable
   * - 0x024
     - SOLVER
     - RW
     - 15:0 diagonal load, 23:16 neighbor threshold
   * - 0x028
     - DEMOD
     - RW
     - 5:0 llr_shift (unsigned), 13:8 n_cand
   * - 0x02C
     - CORESET2
     - RW
     - 8:0 start_crb, 16 coreset_zero
   * - 0x030
     - NBR0_MASK
     - RO
     - neighbor 0 flag of each CCE of the last solved CORESET
   * - 0x034
     - NBR1_MASK
     - RO
     - neighbor 1 flags alike
   * - 0x044
     - CORESET3
     - RW
     - 12:0 frequencyDomainResources bits 44:32 (bit 12 the first group), reset 0x1FFF
   * - 0x048
     - CORESET4
     - RW
     - 31:0 frequencyDomainResources bits 31:0, reset 0xFFFF_FFFF
   * - 0x100 + 4i
     - CAND i, i = 0 to 43
     - RW
     - 4:0 first CCE, 10:8 aggregation level code

CORESET2 sets the reference point of the DMRS pilot index. ``start_crb``
(0 to 274) is the common RB index of the CORESET's first RB, and
``coreset_zero`` is set for a CORESET configured by the PBCH or by
controlResourceSetZero, whose pilots count from its own first RB, so that
``start_crb`` is then ignored. Otherwise ``start_crb + n_rb`` must not
exceed 275. The reset value 0 counts the pilots from the CORESET's first RB,
as for a CORESET at CRB 0. The rule and what the block does with a CORESET
beyond CRB 274 are in the specification.

CORESET3 and CORESET4 hold the CORESET's frequencyDomainResources bitmap
(TS 38.331, ControlResourceSet) as ``fdr[44:0]``: CORESET3 bits 12:0 are
``fdr[44:32]`` and CORESET4 bits 31:0 are ``fdr[31:0]``, and ``fdr[44]``
(CORESET3 bit 12) is the bitmap's first, leftmost bit, the first 6-RB group.
Addresses 0x038 to 0x040 still name no register. The reset value, all ones, and any
CORESET with ``coreset_zero`` set give release 1.1's contiguous CORESET of
n_rb RBs from ``start_crb``. Any other bitmap is a gapped CORESET:
``start_crb`` is then the common RB of its first RB, the first RB of its first
set group, each later set group lies 6 RBs further per group of the bitmap,
and n_rb must be 6 times the number of set bits. If it is not, the block sets
``map_error`` and demodulates the CORESET as the contiguous one of n_rb RBs
from ``start_crb``; the CORESET still completes. The two words are copied
as they stand when the start is accepted, so a write to a start still pending
acts from that start, and a later one from the next. The ``ID`` value
is that of release 1.1: software can tell release 1.2 by the reset value of
CORESET3, 0x1FFF, where release 1.1 reads 0. The FFT stream carries only
the CORESET's RBs, in increasing frequency, 12 n_rb n_sym REs as before.

Start and done
==============

``coreset_start`` sampled high at an ``axi_clk`` edge is one request. Its
outcome:

.. list-table::
   :header-rows: 1

   * - state at that edge
     - outcome
   * - AXI reset active (from the third ``axi_clk`` edge after the one that samples ``axi_aresetn`` low to the second after the one that samples it high)
     - ignored, no flag
   * - core in reset (``STATUS`` bit 5)
     - ignored, ``start_ignored`` set
   * - a start already pending
     - ignored, ``start_overrun`` set
   * - otherwise
     - the start becomes pending

A pending start is accepted under the rules of the specification. Each
accepted CORESET ends with one ``coreset_done`` pulse when its bank's issue
ends, in the order of acceptance, unless a core reset abandons it.

Outside an AXI reset, a core event shows in ``FLAGS``, ``STATUS`` and ``COUNT``
within 12 ``clk`` cycles of the RE, result or acceptance that causes it, and
``coreset_done`` within 12 ``clk`` cycles of the result of the CORESET's last
candidate. A core reset drops an event that has not yet reached ``FLAGS``.

Resets
======

Both resets are synchronous and active low. ``rst_n`` must stay low for at
least 16 ``clk`` cycles and ``axi_aresetn`` for at least 8 ``axi_clk`` cycles.
The resets may be applied alone or together, in any order. At power-up both
must be applied together, and so must they whenever the decoder is reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - empties every core pipeline and abandons the CORESETs in flight (no ``coreset_done`` for them; the done of a CORESET whose issue ended less than 12 ``clk`` cycles before the reset acts, or during an AXI reset that is still active then, may be lost as well); ``fft_ready`` low; a pending start is dropped; ``COUNT``, ``NBR0_MASK`` and ``NBR1_MASK`` cleared; the decoder port finishes an open candidate, or one whose header was chosen as the reset acted: its header, then its remaining LLR words, its own or zero, up to the last, and takes and drops the one owed result, whatever its tag and with no flag; the generation bit flips; the other AXI registers unchanged; requests in reset are ignored as above
   * - ``axi_aresetn`` alone
     - registers and flags to reset values, except ``COUNT`` and the neighbor masks, which only a core reset clears; ``AWREADY``, ``WREADY``, ``ARREADY`` low, ``BVALID`` and ``RVALID`` cleared; a start that is pending and not yet accepted is cancelled; a CORESET already accepted runs to its end with its own copy of configuration and table, and its ``coreset_done`` is still given after the reset
   * - both
     - everything above, and the decoder port's state is cleared, so no candidate or result is open afterwards

Neither reset makes a start or a done event of its own. While either is active
the core loads its copy of the start toggle. Done and error events from the
core are held through an AXI reset and given after it, so a CORESET that ends
during an AXI reset still gives its ``coreset_done``.

After a reset ends, a port takes a transfer in the first cycle that its
ready is high. ``fft_ready`` rises only after a start is accepted. The AXI ready
signals rise in the first ``axi_clk`` cycle after the reset has passed the
register stages.

