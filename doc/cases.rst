==========
Case files
==========

A case is a sequence of CORESETs with the expected behaviour of the block for
each of them. Every case is one file in ``tests/cases/``, named
``<case>.hex``, and is written by ``model/gen_cases.py`` from seeded scenarios
and the reference model. Running ``python3 model/gen_cases.py`` writes every
file again, byte for byte, so the files are never edited by hand, and
``python3 model/gen_cases.py --check`` fails when a committed file differs
from a fresh one or is missing.

The file holds one 32-bit word per line, as eight lowercase hex digits, with
no addresses, in the form that ``$readmemh`` reads. The first line is a
``//`` comment saying that the file is generated.

Layout
======

Words follow each other in the order below. Indented groups repeat, once per
CORESET, per register write, per RE, per issued candidate and per LLR word.

.. code-block:: text

   MAGIC                      0x4B504331
   K                          number of CORESETs
     NW                       number of register writes
       ADDR, DATA             AXI write, byte address and data
     NRE                      number of REs, 12 n_rb n_sym
       LO, HI                 fft_data[31:0] and fft_data[63:32], in stream order
     PASS_LO, PASS_HI         bit i set when candidate i passes its CRC (bits 43:0)
     NISSUE                   number of candidates issued
       HDR_LO, HDR_HI         expected dec_req_data, in issue order
       NWORDS                 LLR words of the candidate, 6L
         W0, W1, W2, W3       expected dec_llr_data, bits 31:0 first
     NBR0_MASK, NBR1_MASK     expected register values after the CORESET
     DEMOD_FULL               1 for a CORESET of 192 REGs, else 0
   END                        0x454E4421

Conventions
===========

The register writes of a CORESET cover every configuration register from
``CORESET0`` to ``CORESET2`` and the candidate entries 0 to n_cand - 1. They
are made before the CORESET's start, and the register file keeps the other
entries from earlier CORESETs. ``fft_first`` is asserted with the first RE of
each CORESET and ``fft_last`` with its last.

CORESET k of a case uses LLR bank k mod 2, and its headers carry sequence
number k mod 256 and generation 0, as after one core reset. Each candidate is
answered with ``dec_res_pass`` equal to its ``PASS`` bit and with the tag of
its header. The headers are listed in issue order, which depends only on the
scores and on these answers.

Cases
=====

The ``small_*`` cases have CORESETs of 6 to 24 RBs over one to three symbols,
interleaved and not, with aggregation levels up to 8. Among them are a
CORESET with no candidates (``small_empty``), one with all 44 table entries
(``small_44cand``), one whose n_cand of 63 counts as 44 (``small_ncand63``),
one of 10 RBs whose RB count is not a multiple of 6 (``small_10rb_3sym_il3``),
overlapping candidates whose order and passes drop later entries
(``small_overlap``), three CORESETs in a row that use both banks
(``small_multi``) and four that hold values at the edges of the arithmetic:
no noise (``small_quiet``), clipped samples (``small_clip``), extreme register
settings (``small_extremes``) and a nearly singular covariance
(``small_low_exponent``). In the last, antenna 1 carries exactly 8 times the
samples of antenna 0, so the second row of W is large and E falls to 14. With
``llr_shift`` set to 3, both the LLR shift (-1) and the metric shift (-6) are
negative.

Four small cases move the DMRS reference point, each with both neighbor
sequences on. ``small_crb48`` starts at CRB 48, ``small_crb274`` ends at CRB
274, and ``small_6rb_crb255`` jumps the Gold states by 255 RBs, the longest
legal jump, over symbols of only 6 RBs. ``small_coreset0`` sets
``coreset_zero`` with a ``start_crb`` of 48, which the block must ignore. All
other cases start at CRB 0.

The ``full_*`` cases have 192 REGs (64 RBs over three symbols, 96 over two
or 192 over one) and 25 to 44 table entries. They include the interleaver
settings that complete CCEs latest, such as bundle size 6 with interleaver
size 2 and shift 31, and ``full_workload`` streams four full CORESETs back to
back.

Every scenario carries QPSK PDCCHs on the CCEs of its passing candidates, with
serving DMRS on their pilots, through a two-antenna channel that is flat over
each RB and varies slowly over RBs and symbols. One or two neighbor cells put
their own DMRS and data on random CCEs, and white noise is added before the
samples are rounded to 16 bits. The diagonal load and ``llr_shift`` are chosen
from the data, so the LLRs use their range.

The neighbor threshold is the value from 1 to 16 that best tells the CCEs a
neighbor occupies from the others, with ties going to the value nearest 6.
Noise alone gives a ratio 16 N / (R00 + R11) of about 4, and a neighbor well
above the noise between 5.3 and 10.7, because its three pilots per REG are
summed coherently after the REG average has been taken out. A neighbor's
pilots add nothing in a REG where its three rotations are equal. The masks
therefore hold both values in most cases, and they match the CCEs that the
neighbors really occupy for close to nine CCEs in ten, not for all of them.
