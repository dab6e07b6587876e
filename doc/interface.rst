Clifden-SRCH interface
======================

The searcher is controlled over a command stream and reports over a result
stream, both 32-bit valid/ready streams on ``clk_srch``. Samples arrive from
the sample memory over a 64-bit AXI4-Stream on ``clk_smem``. This page gives
everything that can be seen at the ports, so that a testbench can be written
from it alone. It describes release 2.2 and marks each place where earlier
releases differ (see Releases). Releases 2.0 and 2.1 behave at the ports
exactly as release 1.2.

Ports
-----

=============  ===  =====  ========  ====  =================================================
port           dir  width  clock     edge  description
=============  ===  =====  ========  ====  =================================================
clk_smem       in   1                  N   sample clock, 768 MHz
rst_smem_n     in   1                  N   sample-side reset, active low, asynchronous assert
smem_tdata     in   64     clk_smem    N   eight samples, see below
smem_tvalid    in   1      clk_smem    N
smem_tlast     in   1      clk_smem    N   last beat of a pass
smem_tready    out  1      clk_smem    N
clk_srch       in   1                  S   searcher clock, 1.0752 or 1.2288 GHz by grade
rst_srch_n     in   1                  S   searcher reset, active low, asynchronous assert
cmd_data       in   32     clk_srch    S   command word
cmd_valid      in   1      clk_srch    S
cmd_last       in   1      clk_srch    S   last word of a command packet
cmd_ready      out  1      clk_srch    S
res_data       out  32     clk_srch    S   result word
res_valid      out  1      clk_srch    S
res_last       out  1      clk_srch    S   last word of a result packet
res_ready      in   1      clk_srch    S
scan_en        in   1                  W   scan shift enable, also the clock gates' test enable
scan_in        in   16                 W   scan chain inputs
scan_out       out  16                 W   scan chain outputs
=============  ===  =====  ========  ====  =================================================

A transfer takes place on a rising edge of the stream's clock where valid and
ready are both high. Every stream follows the usual rules: valid, data and last
are held until the transfer, and ready may change at any cycle. Every output
comes straight from a register, apart from the reset gating described below.

In functional mode ``scan_en`` is held low. ``scan_out`` is driven low until the
scan chains are stitched in the layout.

Samples
~~~~~~~

A beat holds eight consecutive samples of one antenna, spaced half a chip apart
(7.68 Msample/s on air). Sample k of the beat is in byte k, with I in bits
3:0 and Q in bits 7:4 of the byte, both two's complement (-8 to 7). Sample 0 is
the earliest.

A pass is one replay of the captured burst for one antenna. A job that measures
S slots expects every pass to hold S x 5,120 + 512 samples, which is
S x 640 + 64 beats, with ``smem_tlast`` on the last beat. The sample memory
sends the passes of a job in the order the job uses them (see Jobs).

A sample index n counts from 0 at the first sample of a pass. A slot timing,
or position, is a sample index from 0 to 5,119.

Command packets
---------------

Bits 31:28 of a packet's first word give its type. Every packet ends with
``cmd_last`` on its last word.

====  =================  =====  ===============================================
type  packet             words  contents
====  =================  =====  ===============================================
1     job                1      the job word below
2     register write     2      word 0 bits 7:0 the register address and bits
                                27:8 ignored, word 1 the value
3     group table write  3      word 0 bits 6:0 the table address and bits 27:7
                                ignored, words 1 and 2 the entry
====  =================  =====  ===============================================

Job word
~~~~~~~~

=====  ========  =====================================================
bits   field     meaning
=====  ========  =====================================================
31:28  type      1
27:24  tag       returned in every result packet of the job
23:20  periods   M, coherent periods per step-3 pass, 1 to 15
19     long      coherent length N_coh: 0 for 512 chips, 1 for 1,024
18     bank      group table bank for step 2
17:15  peak      peak list entry that steps 2 and 3 use
14:11  slots     S, slots per pass, 1 to 15
10     dual      0 for one antenna, 1 for two
9:3              ignored
2:0    steps     bit 0 step 1, bit 1 step 2, bit 2 step 3
=====  ========  =====================================================

Registers
~~~~~~~~~

=======  ===========  =====  =====  =======  =================================================
address  name         bits   reset  release  meaning
=======  ===========  =====  =====  =======  =================================================
0x00     STEP1_SHIFT  3:0    4      1.0      right shift of the step-1 energy before saturation
0x01     STEP3_SHIFT  4:0    0      1.0      right shift of the step-3 energy before accumulation
0x02     STEP1_FLOOR  15:0   0      1.1      least profile energy of a peak list candidate
=======  ===========  =====  =====  =======  =================================================

The release column gives the first release that has the register. Unused
bits of the value are ignored. A write to any other address (0x03 and above)
is a bad command, and so is a write to 0x02 in release 1.0. Registers hold
their value until the next write or ``clk_srch`` reset.

Group table
~~~~~~~~~~~

The table holds two banks of 64 entries. Table address bits 6 is the bank and
bits 5:0 the group g. Entry (bank, g) gives, for frame slots 0 to 14, the
secondary code number (0 to 15) that group g sends in that slot. Word 1 holds
slots 0 to 7 (slot i in bits 4i+3:4i), word 2 holds slots 8 to 14 (slot i in
bits 4(i-8)+3:4(i-8)), and bits 31:28 of word 2 are ignored. The table is a
memory and is not cleared by reset, so a bank must be loaded before a job uses
it. In the field it is loaded with the comma-free code of the 3GPP
specification for spreading and modulation (FDD), section 5.2.3.2, with each
secondary code number less one.

A bad command is a packet of an unknown type, a packet whose length differs
from the table above (``cmd_last`` early or late), a register write to an
unknown address, or a job word with steps 0, slots 0, or periods 0 while step
3 is requested.

Jobs
----

A job runs the steps that its word requests, in the order 1, 2, 3, and sends
one result packet after each step. Each step uses one pass per antenna, so a
job with all three steps and two antennas uses six passes: step 1 antenna 0,
step 1 antenna 1, step 2 antenna 0, and so on. The searcher does not know which
antenna a pass holds. The first pass of each step starts that step's
accumulation afresh and later passes add to it.

A step that is not requested keeps its last result: step 2 then uses the peak
list of the last step 1, and step 3 the group and frame slot of the last step
2, or their reset values (no valid peaks, group 0, frame slot 0). A step
that ends with an error does not count as the last one, so the earlier peak
list, group and frame slot stay. A step counts once its scan or decoding has
ended, so an error 4 with or after its result packet leaves its new peak list,
or group and frame slot. The one exception is an error during the
peak list scan (a ``rst_smem_n`` while step 2 or 3 is still to come), which
leaves the entries that the scan had found so far.

Step 1: slot profile and peak list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The primary synchronization code is C_psc(i) = (1 + j) a_out(i div 16) a(i mod
16) for chips i = 0 to 255, with

* a = 1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1
* a_out = 1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1

(W-CDMA Mobile Communications System, chapter 2, section 2.2.2.1). Let
c(i) = a_out(i div 16) a(i mod 16). For every sample index n of a pass with
n + 511 inside the pass, the correlations are

* CI(n) = sum over i = 0..255 of c(i) I(n + 2i)
* CQ(n) = sum over i = 0..255 of c(i) Q(n + 2i)

and the energy is e(n) = min((CI(n)^2 + CQ(n)^2) >> STEP1_SHIFT, 65,535). Both
correlations lie within -2,048 to 2,047.

The profile P(t) holds one 16-bit value for each position t = 0 to 5,119. For
n = 0 to S x 5,120 - 1, e(n) is added to P(n mod 5,120) with saturation at
65,535. In the first pass of step 1 the first slot (n < 5,120) writes e(n)
without adding. Every later pass, antenna 1 included, adds.

After the last pass the peak list is built by scanning t = 0 to 5,119 in
order. Position t is a candidate when

* P(t) >= P((t - 1) mod 5,120),
* P(t) >= P((t + 1) mod 5,120), and
* P(t) >= STEP1_FLOOR.

Release 1.0 has no floor and uses the first two conditions alone. Register
writes wait while a job runs, so the floor is constant through a scan. The
list holds up to eight entries sorted by falling energy and is empty when the
scan starts. A candidate is inserted before the first entry whose energy is
strictly smaller, or after the last valid entry, and the ninth entry drops
off. So among equal energies the earlier position comes first.

The largest value of the profile is always at least as large as its
neighbours, so without a floor entry 0 is always valid after step 1. A floor
can leave fewer entries, or none. For example, with STEP1_FLOOR = 1,000 and
local maxima of 2,400, 1,000 and 999, the list holds the first two.

The profile takes the energies of four consecutive sample indices in a
cycle. The searcher counts the ``clk_srch`` cycles of each step-1 pass from
the one in which the profile takes e(0) to e(3) to the one in which it takes
the last four, both included, and sums them over the job's step-1 passes. With
samples always waiting in the FIFO a pass of S slots counts S x 1,280 cycles.
The sum stops at 65,535.

Step 2: code group and frame timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Step 2 uses position p of peak list entry ``peak``, or 0 if that entry is not
valid (a job whose own step 1 leaves the list empty ends before step 2, see
Error codes). For slot j = 0 to S - 1 of a pass, the on-time samples are
r(i) = I(p + 5,120 j + 2i) and Q(...) for chips i = 0 to 255. With the
common sequence z of section 2.2.2.1 (z = b, b, b, -b, b, b, -b, -b, b, -b, b,
-b, -b, -b, -b, -b with b = a(0..7), -a(8..15)),

* block sums BI(q) = sum over i = 16q..16q+15 of z(i) I(p + 5,120 j + 2i), and BQ(q) alike, for q = 0 to 15
* for secondary code k = 0 to 15, SI(k) = sum over q of H(k, q) BI(q) and SQ(k) alike, where H is the 16 x 16 Sylvester Hadamard matrix, H(k, q) = (-1)^popcount(k and q)
* E(j, k) = SI(k)^2 + SQ(k)^2, summed over the job's step-2 passes (no shift and no saturation are needed, since the sum stays below 2^31)

Decoding then runs over groups g = 0 to 63 and shifts t = 0 to 14 with the
selected bank:

* metric(g, t) = sum over j = 0..S-1 of E(j, table(g, (j + t) mod 15))

The best (g, t) is the first one in the order g, then t, whose metric is
strictly larger than every earlier one. The second metric is the largest
metric of every other (g, t). Burst slot j is then frame slot (j + t) mod 15,
and the frame's first slot is s = (15 - t) mod 15.

Step 3: scrambling code and path timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Step 3 tests the eight primary scrambling codes of group g,
n_k = 16 x (8g + k) for k = 0 to 7, at H = HYPOTHESES half-chip timings around
position p (the same peak entry as step 2). Hypothesis h = 0 to H - 1 uses the
sample offset d(h) = h - H/2.

Step 3 integrates L = N_coh x M chips per pass, in M periods of N_coh chips.
The window is placed at burst slot b, the smallest b >= 0 for which both

* p + 5,120 b - H/2 >= 0, and
* p + 5,120 b + 2 L + 3 H/2 - 5 <= S x 5,120 + 511.

If no b from 0 to S - 1 fits, step 3 ends the job with error 3 before it takes
any sample. The code phase at slot b is phi = 2,560 x ((b - s) mod 15), so code
chip i lines up with sample p + 5,120 b + 2 (i - phi).

The correlators for the two hypotheses 2u and 2u + 1 sit in one column pair
of a systolic bank, and every column starts, copies and clears on the same
cycle. So hypothesis h integrates the code chips i = phi + (h div 2) + c for
c = 0 to L - 1, each against sample m = p + 5,120 b + 2 (i - phi) + d(h).

The scrambling code follows the 3GPP specification for spreading and modulation
(FDD), section 5.2.2. The x sequence has x(0) = 1, x(1..17) = 0,
x(i + 18) = x(i + 7) + x(i); the y sequence has y(0..17) = 1,
y(i + 18) = y(i + 10) + y(i + 7) + y(i + 5) + y(i), both modulo 2. For code n,
z_n(i) = x((i + n) mod 262,143) + y(i) modulo 2, the real chip is
SI = 1 - 2 z_n(i) and the imaginary chip is SQ = 1 - 2 z_n((i + 131,072) mod
262,143), for i = 0 to 38,399. The code restarts at every frame, so code chip
i of the window means code chip i mod 38,400. For each chip i and sample m of
the window, and each code k,

* the correlator adds I(m) SI + Q(m) SQ to its real sum and Q(m) SI - I(m) SQ to its imaginary sum (16-bit sums that cannot overflow),
* after every N_coh chips each sum v becomes sat13((v + 2^(w - 1)) >> w) with w = 1 for N_coh = 512 and 2 for 1,024, where sat13 limits to -4,096..4,095 and >> is arithmetic,
* the energy (VI^2 + VQ^2) >> STEP3_SHIFT is added to F(k, h) with saturation at 2^32 - 1. The first period of the first step-3 pass writes without adding.

After the last pass the best (k, h) is the first in the order k, then h, whose
F is strictly larger than every earlier one, and the second energy is the
largest F of every other (k, h).

Result packets
--------------

Bits 31:28 of a result packet's first word give its type and bits 27:24 the
job's tag. ``res_last`` marks the last word.

====  ========  =====  ====================================================
type  packet    words  contents of words 1 onward
====  ========  =====  ====================================================
1     peaks     10     word 1: step-1 cycle count; words 2 to 9: list entries 0 to 7
2     group     4      word 1: group and frame slot; word 2: best metric; word 3: second metric
3     code      4      word 1: code and hypothesis; word 2: best energy; word 3: second energy
15    error     1      none
====  ========  =====  ====================================================

==========  =====  ===========================================================
word        bits   field
==========  =====  ===========================================================
header      3:0    peaks: number of valid entries; error: error code
header      7:4    error: the step in progress (0 when no step had started), for error 5 the next step
peaks 1     15:0   the step-1 cycle count
peaks 2..9  31     entry valid
peaks 2..9  28:16  position
peaks 2..9  15:0   energy
group 1     5:0    group g
group 1     11:8   frame's first slot s
code 1      2:0    k
code 1      12:8   hypothesis h
code 1      24:16  primary code number 8g + k (the scrambling code is 16 times this)
==========  =====  ===========================================================

Bits not listed are 0. An invalid peak entry reads 0.

Error codes:

====  =======  ==========================================================================
code  release  cause
====  =======  ==========================================================================
1     1.0      bad command; the tag is the job word's when the packet was a job, else 0
2     1.0      a pass ended early: ``smem_tlast`` came before beat S x 640 + 63
3     1.0      the step-3 window fits nowhere in the burst
4     1.0      ``rst_smem_n`` was asserted while the job still expected a pass
5     1.1      no peak at or above the floor: the job's own step 1 left the peak list
               empty, and the job asks for step 2 or 3
====  =======  ==========================================================================

An error ends the job, and the steps after it do not run. After error 2, 3
or 5 the searcher first takes and drops every pass that the job still
expects, each up to and including its tlast and of any length, and only then
sends the error packet. So the next job starts on its own passes. After error
2 these are the passes behind the one that ended early, after error 3 the
step-3 passes, and after error 5 the passes of whichever of steps 2 and 3 the
job asks for, none of which has been started. A ``rst_smem_n`` during this drop ends it, because a sample
memory that has been reset sends no more of the job's passes, and the packet
keeps the first error's code and step. This holds from the cycle in which the
error is found to the last word of its packet, for a drop that is running or
about to start, and only for a ``rst_smem_n`` asserted after the job was taken
(see Resets for one held low when the job is taken). After error 4 nothing is dropped, and
the sample memory is expected to start with the passes of the next job. For
example, a one-antenna job with steps 1 to 3 whose step-3 window fits nowhere
takes its step-1 and step-2 passes as usual, then takes and drops its step-3
pass, and then sends error 3.

Error 5 comes after the job's peaks packet, which reports 0 entries, and its
step field gives the step that would have run next: 2 when the job asks for
step 2, else 3. A ``rst_smem_n`` while the peaks packet goes out ends the job
with error 4 instead. A job of step 1 alone sends its empty peaks packet and
ends without an error. A step-2 or step-3 job without step 1 never gets
error 5, and an invalid entry gives position 0 as in release 1.0, even when
the last step 1 found no peak. For example, a two-antenna job with steps 1 to
3 whose floor lies above every profile value takes its two step-1 passes,
sends a peaks packet with 0 entries, takes and drops its four step-2 and
step-3 passes, and sends error 5 with step 2.

Ordering and contention
-----------------------

* Packets are taken in order. While a job runs, a job packet, a register write
  or a bad packet waits until the job's last result word has been taken. The
  port first takes up to two words of such packets into its two-word input
  buffer and then holds ``cmd_ready`` low. A job that waits there starts, and
  counts as taken (for error 4, Resets and the window of Table writes during a
  job), only after that last result word. A group table write is taken during
  a job, and so are the packets behind it until one of the kinds that wait, or
  until a table write that waits for the job's step 2 (release 2.2, see Table
  writes during a job).
* A group table write and a step-2 decoder read can meet in one cycle. The
  read goes first and the write waits one cycle.
  Up to release 2.1 a write to the bank that the running step 2 decodes also
  takes effect at that cycle, so the decoder sees the old or the new entry
  depending on timing. Release 2.2 holds such a write back.
* A result packet must be taken before the next step starts. While
  ``res_ready`` is low the job waits, the FIFO fills, and ``smem_tready``
  falls.
* Samples that arrive between jobs, or between the steps of a job, wait in
  the FIFO. The first beat that the FIFO delivers after a step starts is the
  first beat of that step's pass.
* A pass longer than expected: beats after beat S x 640 + 63 are dropped up
  to and including the next tlast, and the job goes on.
* Step 1 and step 2 take four samples per cycle and step 3 one chip (two
  samples) per cycle, whenever samples are waiting. ``smem_tvalid`` may stay
  low for any number of cycles, and the FIFO may run empty at any point of a
  pass. Such gaps change only the time that a step takes, never its result.

Table writes during a job
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.2 the group packet of a job does not depend on when table
writes arrive. Step 2 decodes the table as it stood when the job word was
taken, with every table write ahead of the job word on the command stream
applied and none behind it. To keep this, a table write to the job's bank
waits until the job's step 2 can no longer read the table.

If a job asks for step 2 (bit 1 of steps), its window opens when the job is
taken (see Ordering and contention), that is with the transfer of its job
word or, for a job that waited in the input buffer, when it starts. A table
write behind that word whose address bit 6 equals the job word's bank (bit
18) waits. The window closes with the first of these events at the ports:

===================================================  ==================================================
the job                                              event that closes the window
===================================================  ==================================================
sends its group packet                               the transfer of the group packet's last word
ends with an error before its group packet           the transfer of the error packet (errors 2, 4, 5)
ends with error 4 right behind its group packet      the transfer of the error packet
(``rst_smem_n`` while the group packet goes out,
with step 3 still to run)
is dropped by ``rst_srch_n``                         the fall of ``rst_srch_n``, which drops the write
===================================================  ==================================================

Error 3 comes only after the group packet, so its window has closed by then.
A job without step 2 opens no window, and neither does a bad command (error
1), whatever the bank and steps of the job before it.

Let the transfer that closes the window happen at clock edge n. The waiting
write then reaches the table at edge n + 2. ``cmd_ready`` is high again from
edge n + 2, so a word that the host holds on the port is taken at edge n + 3.
Where the packet right behind the write is a job, a register write or a bad
packet, it still waits for the job's last result word, and the port takes its
next word three edges after that word's transfer too. For example, a job of
steps 1 and 2 on bank 0 is followed by a write to bank 0 group 40, a write to
bank 1 group 6 and a register write. The first write waits from the job's
step 1, the port takes the second write and the register write's first word
and then holds ``cmd_ready`` low. When the group packet's last word is taken
at edge n, the first write reaches the table at edge n + 2, the second at edge
n + 3, and the register write's second word is taken at edge n + 3.

While a write waits, the searcher goes on taking the words behind it until its
two-word input buffer is full. That is four words when another table write
follows (that write's three and one more), else two (the first word of the
packet that follows and one more). ``cmd_ready`` then stays low, and every
packet behind the write waits too.

A write to the other bank, and any write during a job without step 2 or behind
a bad command, is taken as in release 2.1, with its one-cycle wait at a
decoder read.

The order of two events is free in two places:

* A ``rst_srch_n`` that falls in the cycle after the closing transfer (between
  edges n and n + 1) may or may not leave the waiting write in the table. One
  that falls earlier drops it, and one that falls later leaves it written.
* A ``rst_smem_n`` near the last word of a group packet, with step 3 still to
  run, counts as for error 5 in Reset near an error, whose window follows the
  clock ratio. A fall earlier than 3.4 cycles (base grade) or 3.6 cycles (fast
  grade) before the transfer of the group packet's last word ends the job with
  error 4 in step 2 right behind the group packet, and the write waits for the
  error packet. A fall later than 1.0 cycle before it, at either grade, leaves
  the window to close with the group packet, and step 3 then ends with error 4.
  Between the two either can happen, and the step of the error packet (2 or 3)
  shows which did.

A waiting table write moves only as the job moves, like a waiting job packet
or register write. Step 2 starts only once the peaks packet has been taken,
and the write only once the group packet or the error packet has been taken.
So the host must go on taking result words while a table write waits. A host
that stops reading results until its command stream moves again stops both
streams for good. The simplest way to avoid the wait is to load the bank that
the running job does not use.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block.

``rst_srch_n``
  Drops the running job, any result in flight and every command word that the
  input buffer holds. The words already taken of a packet that was only
  partly taken are dropped too, so the first word after the rise must start a
  new packet. ``cmd_ready`` and ``res_valid`` are low from the moment
  ``rst_srch_n`` falls until the internal reset has been released, at most
  four ``clk_srch`` cycles after ``rst_srch_n`` rises. A command word
  presented in the first cycle after that rise is taken once ``cmd_ready``
  rises. Registers return to their reset
  values, the peak list empties, and group and frame slot return to 0. The
  group table keeps its contents. The FIFO is emptied on both sides.
  ``smem_tready`` is low from the moment ``rst_srch_n`` falls, as it is for
  ``rst_smem_n``, so no beat is taken while the read side is in reset. With
  ``rst_smem_n`` high, ``smem_tready`` rises at most 20 ``clk_smem`` cycles
  after ``rst_srch_n`` rises, because the read side holds the write side
  closed for twelve ``clk_srch`` cycles after its own release. If the sample
  memory was in the middle of a pass (a beat without tlast was taken since
  the last tlast), the write side then takes beats and drops them up to and
  including the next tlast, so the next job starts on a pass boundary.

``rst_smem_n``
  ``smem_tready`` is low from the moment ``rst_smem_n`` falls until both sides
  have released it, at most six ``clk_smem`` cycles after it rises. The FIFO
  is emptied on both sides and the write side's mid-pass flag is cleared. A
  running job that still expects a pass ends with error 4, because the burst
  behind a reset sample memory is not trusted. A job expects a pass from the
  moment it is taken until the read side takes the last beat that its last
  pass is expected to hold (S x 640 + 64 beats), so this holds in the
  middle of a pass, with a tlast beat that was taken at the port but is still
  in the FIFO, and in the gaps between passes and between steps (during the
  peak list scan, for example). The tail of an over-long last pass, which is
  dropped up to its tlast, is no longer expected, so a reset during that tail
  gives no error 4. The error packet gives the step in progress, or the step
  whose result packet was going out. Near the last word of a result packet
  with a step still to run, the step follows the window of error 5 in Reset
  near an error, counted from that word's transfer. A fall before the window
  gives the packet's step, and one after it the next step. A job whose passes
  have all been delivered finishes normally. Commands, registers and results
  are not affected.

A ``rst_smem_n`` that falls before a job is taken is not asserted during that
job. The job waits for the fresh burst behind the reset and runs on it, and
after error 2, 3 or 5 it drops the passes it still expects in full. A job is
taken at its job word's handshake, or, when it waited in the input buffer
behind a running job, when it starts after that job's last result word. The
reset reaches control 1 to R + 2 cycles after the fall (see Reset near an
error), and a job ignores a reset that arrives in its first six cycles, so
falls shortly after the job is taken are treated like earlier ones. In the
window below, counted in ``clk_srch`` cycles from the job word's handshake,
or from the handshake of the running job's last result word, a fall can give
either outcome: no error, with the job running on the fresh burst, or error
4. A fall before the window never gives error 4, and one after it always does.
In both outcomes the sample memory sends the fresh burst once, and it is
taken by the job or, after error 4, by the job sent again in its place.

============================  =============  =============
job                           base grade     fast grade
============================  =============  =============
taken at the port             +3.6 to +6.0   +3.4 to +6.0
waiting in the input buffer   +4.6 to +7.0   +4.4 to +7.0
============================  =============  =============

Reset near an error
~~~~~~~~~~~~~~~~~~~

The reset reaches the searcher's control one ``clk_smem`` edge and two
``clk_srch`` edges after ``rst_smem_n`` falls. The wait for the ``clk_smem``
edge is at most one ``clk_smem`` period, the wait for the first ``clk_srch``
edge at most one ``clk_srch`` period, and the second edge comes one period
later, so the reset arrives 1 to R + 2 ``clk_srch`` cycles after the fall,
where R is the ``clk_smem`` period (1,302 ps at 768 MHz) in ``clk_srch``
periods. R depends on the speed grade:

=====  =====================  ===  ======================
grade  clk_srch               R    reset arrives after
=====  =====================  ===  ======================
base   1.0752 GHz (930 ps)    1.4  1 to 3.4 cycles
fast   1.2288 GHz (813.8 ps)  1.6  1 to 3.6 cycles
=====  =====================  ===  ======================

So when ``rst_smem_n`` falls close to the event that finds error 2, 3 or 5,
either code can come. Control sees the error s cycles after its event (s is
3 for error 2, 0 for error 3 and 1 for error 5), and the code is 4 when the
reset arrives before that cycle. A fall earlier than s - 1 - (R + 2) cycles
from the event therefore always gives error 4, and one later than s - 2
always gives the first error. The window between the two is counted in
``clk_srch`` cycles from the event, negative before it. A fall before the
window gives error 4, a fall after it the first error, and a fall inside it
either. In every case the job sends exactly one error packet and drops
nothing after the reset.

The end of a job follows the same rule. Its event is the read side's take of
the last beat that the job's last pass is expected to hold, and s is 4, or 6
when that pass belongs to step 3. A fall before the window gives error 4, and
one after it leaves the job to end normally.

Base grade (930 ps):

=====  ==========================================================  ==============
error  event                                                       window
=====  ==========================================================  ==============
2      the read side takes the early tlast from the FIFO            -1.4 to +1.0
3      step 3 finds that no window fits                            -4.4 to -2.0
5      the peaks packet's last word is taken                       -3.4 to -1.0
none   the read side takes the job's last expected beat            -0.4 to +2.0
none   the same, when the job's last pass is a step-3 pass         +1.6 to +4.0
=====  ==========================================================  ==============

Fast grade (813.8 ps):

=====  ==========================================================  ==============
error  event                                                       window
=====  ==========================================================  ==============
2      the read side takes the early tlast from the FIFO            -1.6 to +1.0
3      step 3 finds that no window fits                            -4.6 to -2.0
5      the peaks packet's last word is taken                       -3.6 to -1.0
none   the read side takes the job's last expected beat            -0.6 to +2.0
none   the same, when the job's last pass is a step-3 pass         +1.4 to +4.0
=====  ==========================================================  ==============

With no beat waiting in the FIFO ahead of the early tlast or
the last expected beat, the read side takes that beat on the
fourth ``clk_srch`` edge after the first ``clk_smem`` edge that
follows its handshake, and each beat waiting ahead of it comes
first. For a job of step 3 alone, step 3 finds that no window fits twelve
``clk_srch`` cycles after the job word is taken. For example, a
``rst_smem_n`` that falls two cycles after the peaks packet's last word of a
job bound for error 5 always gives error 5, and the drop of the job's step-2
pass that has begun by then ends at the reset. One that falls four cycles
before that word gives error 4, and one 3.5 cycles before it gives error 4
at the base grade and either code at the fast grade.

Releases
--------

Release 1.1 adds the STEP1_FLOOR register, the floor condition of the peak
list's candidates and error 5, and changes nothing else that can be seen at
the ports. With STEP1_FLOOR = 0, every input except a register write to 0x02
gives exactly the packets of release 1.0, and error 5 cannot occur.

Release 1.2 makes the searcher meet the rule of Error codes for a
``rst_smem_n`` in the cycle that aborts a job for error 2, 3 or 5, or in the
cycle after it. Releases 1.0 and 1.1 then start a drop that the reset sample
memory never serves, and the job waits, with ``cmd_ready`` low, until the next
reset. Every input sequence that puts no ``rst_smem_n`` between an error and
the last word of its packet gives exactly the packets of release 1.1.

Releases 2.0 and 2.1 change nothing that can be seen at the ports.

Release 2.2 makes a group table write to the bank of a running job's step 2
wait, as Table writes during a job describes, and changes nothing else that
can be seen at the ports. Every input sequence in which no such write stands
behind the job word of a job with step 2 before that job's group packet or
error packet has been taken gives exactly the packets and the ``cmd_ready``
timing of release 2.1.
