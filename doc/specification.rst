Doppler estimator macro: specification
=======================================

The ``doppler`` macro estimates one Doppler shift for each propagation path
(site cluster) of one cell carrier and turns it into one rotation phasor per
path and OFDM symbol, for the time interpolator that sits east of it. It is
hardened once on ASAP7 at 1.0625 GHz and placed eight times, abutted in a
column, as ``doppler_column``.

We process the reference-symbol channel estimates of one antenna at a time.
A block of 512 estimates is transformed into the first 64 taps of its delay
profile, the profile is stored for the last eight reference symbols, its taps
are grouped into clusters that are tracked across slots, the lag-one product
of each cluster over the stored symbols gives its Doppler angle, and a phase
accumulator per tracked path produces one phasor per OFDM symbol.

This document is binding for the RTL, the reference model and the testbench.
Where a result narrows, it is rounded half to even and saturated, and the RTL
is bit-exact against the reference model.

Names and parameters
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - partition level
     - ``doppler``
   * - top level, eight instances ``u_carrier_0`` (south) to ``u_carrier_7``
     - ``doppler_column``
   * - clocks
     - ``clk`` (1.0625 GHz, 941 ps), ``pclk`` (250 MHz, asynchronous to ``clk``)
   * - resets, active low, asserted asynchronously
     - ``rst_n`` (``clk`` domain), ``presetn`` (``pclk`` domain)
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 100 MHz)
   * - lanes of the transform
     - ``LANES`` (L, 3 to 6, default 6, set at the first synthesis)

Ports
-----

The ports, their edges and pin layers, and the protocol at each are given in
"Doppler estimator macro: interface", section "Ports". The names above and
there are fixed.

Slot-timing bus
~~~~~~~~~~~~~~~

The bus is registered once inside the macro (``slot_out`` is ``slot_in`` one
``clk`` cycle later, with no reset), and every internal use reads the
registered copy, so the column's timing passes through an instance that is
held in reset. Its fields are given in "Doppler estimator macro: interface",
section "Slot-timing bus".

Formats
-------

Estimates and taps are signed 16-bit I and Q. Twiddles are signed 12-bit.
Accumulators are signed 40-bit. Angles are signed 16-bit in units of
pi/32768 rad (so -32768 stands for pi). Phases are unsigned 32-bit fractions of
a full turn, and their top 16 bits are an angle in the same units.

Two operations are used at every narrowing:

* ``rhe(v, n)`` divides v by 2^n and rounds half to even (n = 0 leaves v).
* ``sat16(v)`` clips v to -32768 to 32767.

Data path
---------

Ingest
~~~~~~

A block is 256 beats that carry the 512 estimates of one antenna and one
reference symbol, with the same ``s_axis_tuser`` on every beat and
``s_axis_tlast`` on beat 256 only. Beat m is written to word m of the buffer
being filled. The antennas of successive blocks may come in any order.

The two ping-pong buffers (``u_pingpong_0``, ``u_pingpong_1``) are filled
alternately. A buffer is free, filling, full (waiting for the transform) or
being transformed. ``s_axis_tready`` is a registered signal: it is high
while ``rst_n`` is released and the buffer to be filled next is free or
filling. A good block makes its buffer full, and ingest moves to the other
buffer. If the other buffer is not yet free, ``s_axis_tready`` stays low until
the cycle after the transform releases it.

A block is rejected when:

* ``s_axis_tlast`` comes before beat 256 (the block ends at that beat), or
* beat 256 has no ``s_axis_tlast``, or ``s_axis_tuser`` changes inside the
  block (ingest then discards beats up to and including the next beat with
  ``s_axis_tlast``, unless the beat with the changed ``s_axis_tuser`` carries
  ``s_axis_tlast`` itself and so ends the block).

A rejected block writes no profile and leaves its buffer free. It sets the
sticky ``INGEST_ERROR`` status bit and counts in ``INGEST_ERRORS``. The next
block starts with the beat after the one that ended or closed the rejected
one. Ingest never stalls on a rejection.

Transform
~~~~~~~~~

The transform takes full buffers in the order they were filled, one at a time,
when it is idle. For block (antenna a, reference-symbol number r) it computes
the taps k = 0 to 63 of

    X[k] = sum over n = 0 to 511 of x[n] w(n k mod 512)

in groups of L taps. Group g computes taps gL to gL+L-1 on lanes 0 to L-1,
and lanes whose tap would exceed 63 stay idle in the last group. A group takes
512 cycles (one estimate a cycle, one buffer word every two cycles), groups
follow each other without a gap, and the next block follows the last group
without a gap when its buffer is full. A profile therefore takes
512 ceil(64/L) cycles (5,632 at L = 6), and a block's buffer is released when
its last word has been read for the last group.

The twiddle is w(m) = c + jd with c = C(m) and d = -S(m), that is
e^(-j 2 pi m / 512) at an amplitude of 2047:

* Q[i] = round half to even of 2047 sin(2 pi i / 512), for i = 0 to 128;
* S(m) = Q[i], Q[128-i], -Q[i], -Q[128-i] for m[8:7] = 0, 1, 2, 3, with i = m[6:0];
* C(m) = S((m + 128) mod 512).

The phase index m of lane l is produced by adding k each sample. Each lane
forms the complex product in three-multiplier form. With x = a + jb, the
shared pre-sum s = a + b, e = d - c and f = c + d:

    re = c s - b f,    im = c s + a e

The 40-bit accumulators load at sample 0 of a group and add otherwise. No
product exceeds 28 bits and no sum of 512 exceeds 38, so they never wrap.

A block of antenna a does not start while post-processing of bank a is still
running (see `Bank access`_).

Tap narrowing and the delay-profile banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tap is narrowed to ``sat16(rhe(X, TAP_SHIFT))`` for I and Q separately.
``TAP_SHIFT`` is sampled when the block's transform starts. A tap that
saturates in I or Q sets the sticky ``TAP_SATURATED`` status bit.

Bank a (``u_bank_0`` to ``u_bank_3``) holds the profiles of antenna a. A
profile of reference symbol r is written to position p = r[2:0], and tap pair
w (taps 2w and 2w+1) to word {p, w[4:0]}, with tap 2w in bits 31:0 and tap
2w+1 in bits 63:32, each {I[15:0], Q[15:0]}. Taps beyond 63 are never
written, and every word of the position is written exactly once per profile,
for every L from 3 to 6.

For each bank we keep, in flops cleared by ``rst_n``, a valid bit and the
6-bit reference-symbol number of each of the eight positions. A position's
valid bit is cleared when the first word of a new profile is written to it,
and set, with the number r, when the last word is written. The profile is then
complete and post-processing of bank a starts.

Post-processing
~~~~~~~~~~~~~~~

Post-processing runs once for each complete profile (antenna a, symbol r) and
ends within 1,024 cycles. It samples ``THRESHOLD``, ``GAP``, ``WINDOW`` and
``SPACING`` and the history position (see `History table`_) when it starts.
It has three steps.

**Clustering.** The 64 taps of the new profile are read. The power of tap k is
P[k] = I^2 + Q^2 (unsigned, at most 2^31), and the tap is active when
P[k] >= ``THRESHOLD``. Scanning k upwards, a cluster opens at an active tap
and stays open while no more than ``GAP`` inactive taps follow each other. It
closes at the tap where the run of inactive taps exceeds ``GAP``, or after tap
63. Its first and last taps are its first and last active taps, and its peak
is the active tap of largest power (the lowest such k on a tie). At most four
clusters are formed per profile. An active tap that would open a fifth sets
the sticky ``CLUSTER_OVERFLOW`` bit, and the rest of the profile is ignored.

**Association.** Each antenna has four tracks, t = 0 to 3. A track is live
when any of its four history entries is valid, and its latest entry is the
valid one written in the most recent slot (see `History table`_). Clusters are
taken in tap order. A cluster matches the live track, not yet matched or
allocated in this post-processing, whose latest peak is nearest to the
cluster's peak, when that distance is at most ``WINDOW`` taps (the lowest t on
a tie). A cluster that matches no track allocates the lowest-numbered track
that is not live and not yet used in this post-processing. A new track's phase
accumulator is set to 0 and its Doppler to 0. When no track is free, the
cluster is dropped and the sticky ``TRACK_OVERFLOW`` bit is set. The cluster's
entry {peak, first, last, r} is written to its track at the sampled history
position. Allocations clear their tracks while the taps are scanned, as each
cluster closes. The entries are then written track by track in index order,
each just before that track's correlation. Live tracks that match no cluster
keep their Doppler, step and phase.

**Correlation.** For each track matched or allocated in this post-processing,
in track order, the correlator sums over the taps k from the cluster's first
to its last and over every valid pair of positions (j, j-1 mod 8) of bank a:

    Z = sum of rhe(p_j[k] conj(p_j-1[k]), 1)

where the real and imaginary parts are each narrowed by one bit before they
are added, and the sum is a 40-bit complex accumulator. A pair is valid when
both positions are valid and the number of position j is the number of
position j-1 plus one, modulo 64. A missing or rejected reference symbol
therefore removes its two pairs instead of forming a false one, as long as
every position is rewritten within 63 reference symbols of its antenna. A
profile kept longer (the next seven symbols of its position missing or
rejected) can carry the number just below or above that of a new profile
beside it, and the two then form a pair. The products
use the three-multiplier form. A lag product reaches 2^31, and 448 narrowed
products (64 taps and seven pairs) stay below 2^39, so the sum never wraps.

When there is no valid pair, the track's Doppler is 0 and its
``DOPPLER_VALID`` bit is cleared. Otherwise the Doppler is the angle of Z
from the vectoring CORDIC below, and ``DOPPLER_VALID`` is set. The step that
the rotation generator adds per OFDM symbol is

    step = round half to even of (Doppler 2^16 / SPACING)

as a signed 32-bit number, where ``SPACING`` is the number of OFDM symbols
between two reference symbols (1 to 15, and 0 acts as 1). Doppler is the phase
change per reference-symbol interval, and the step is the phase change per
OFDM symbol in 32-bit phase units.

Vectoring CORDIC (angle of X + jY, both 40-bit, in 42-bit arithmetic):

#. When X < 0, set X, Y = -X, -Y and z = -32768 (pi), else z = 0.
#. For i = 0 to 15: when Y >= 0, X, Y, z = X + (Y >>> i), Y - (X >>> i), z + A[i];
   otherwise X, Y, z = X - (Y >>> i), Y + (X >>> i), z - A[i].
#. The angle is z, wrapped to 16 bits.

A[i] = round half to even of atan(2^-i) 32768 / pi (A[0] = 8192, A[1] = 4836,
A[2] = 2555, A[3] = 1297, A[4] = 651, A[5] = 326, A[6] = 163, A[7] = 81,
A[8] = 41, A[9] = 20, A[10] = 10, A[11] = 5, A[12] = 3, A[13] = 1, A[14] = 1,
A[15] = 0). The shift >>> is arithmetic (it rounds towards minus infinity).

History table
~~~~~~~~~~~~~

``u_history`` (64 words of 28 bits) holds entry {antenna, track, h} at address
{antenna[1:0], track[1:0], h[1:0]}, where h is the history position at which
the entry was written. An entry holds peak [5:0], first [11:6],
last [17:12] and reference-symbol number [23:18]; bits 27:24 are written as
zero. Its valid bit is kept in flops, cleared by ``rst_n``.

From release 3.0 the history position counts the slot strobes modulo 4. It is
0 after ``rst_n`` and steps by one at each slot strobe, whatever the slot
number on the bus. Each slot strobe clears the valid bits of the position of
the slot that it starts, for every track, at the rising ``clk`` edge that ends
the strobe's cycle. This is the edge at which the sweep of symbol 0 takes the
live tracks. A valid bit set by association at that edge wins over the clear.
Every entry is therefore either in that sweep or live after it, and a track
that is not seen for four slot strobes dies after the fourth strobe's sweep.
The latest entry of a track is the valid one with the smallest
(current - h) mod 4, which is that of the most recent slot.

Rotation generator
~~~~~~~~~~~~~~~~~~

Each of the 16 tracks (antenna a, track t, index 4a + t) has a 32-bit phase,
a 16-bit Doppler and a 32-bit step, all 0 after ``rst_n``. At every symbol
strobe every phase advances by its step (modulo 2^32), whatever the output is
doing. Then a sweep sends one beat for each track that was live at the strobe,
in index order:

* ``m_axis_tdata`` = {Doppler, sat16(y), sat16(x)}, the phasor of the phase's
  top 16 bits from the rotation CORDIC below;
* ``m_axis_tuser`` = {t, a, OFDM symbol index};
* ``m_axis_tlast`` on the sweep's last beat.

A beat carries the phase and Doppler that its track holds when the sweep
reaches it, so a track update during a sweep shows in that sweep's later
beats. A track allocation clears the phase, the Doppler and its valid bit,
and keeps the step until the correlation writes the new one.

A symbol strobe with no live track sends nothing. The slot strobe comes
together with the symbol strobe of symbol 0, and that sweep takes the live
tracks as they were before the slot strobe's clearing.

Rotation CORDIC (cosine and sine of angle theta, in 18-bit arithmetic):

#. When theta[15] differs from theta[14], set x = -19897 and z = theta with bit
   15 inverted (theta minus pi); otherwise x = 19897 and z = theta. Set y = 0.
#. For i = 0 to 15: when z >= 0, x, y, z = x - (y >>> i), y + (x >>> i), z - A[i];
   otherwise x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]. z is 17 bits wide.
#. I = sat16(x) and Q = sat16(y).

The start value 19897 is 32767 divided by the CORDIC gain (1.64676), rounded
down. The rounding of the shifts still carries 130 of the 65,536 angles to
32,770 to 32,772, so the saturation does act there.

East output and overrun
~~~~~~~~~~~~~~~~~~~~~~~

The sweep hands beats to ``axis_out``, a two-entry skid buffer at the east
edge whose outputs come straight from flops. ``m_axis_tready`` reaches only
this buffer. Every beat that has entered the buffer leaves it unchanged and in
order, whatever strobes follow.

The sweep hands beats to the buffer at the pace given in `Throughput and
latency`_, whatever ``m_axis_tready`` does. A finished beat that finds both
entries full waits and enters in the cycle after a beat leaves, unless a strobe
abandons it.

When a symbol strobe arrives before the previous sweep's last beat has entered
the buffer, the rest of that sweep is abandoned: its remaining beats are
never sent, so that symbol ends without ``m_axis_tlast``. The sticky
``OVERRUN`` bit is set and ``OVERRUN_COUNT`` increments. When the last beat
has entered the buffer, there is no overrun, even if it has not yet left. The
new sweep starts after the abandoned one.

Start-up after a reset
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs hold no valid data after a reset. All position and history valid
bits are cleared, so no track is live, nothing is sent, and a track's Doppler
stays 0 with ``DOPPLER_VALID`` clear until its bank holds two consecutive
reference symbols. The model follows the same rule.

Bank access
~~~~~~~~~~~

Each bank has one port. The tap writer of the transform writes the bank of the
block in transform, and post-processing reads the bank of the profile that has
just completed. Post-processing of bank a starts when the last word of bank a
is written, and a block of antenna a waits to start its transform until that
post-processing has ended, so a write and a read never meet on one bank. A
stream of blocks for one antenna alone stalls the transform for up to 1,024
cycles per block. With the antennas in turn there is no stall.

Register file
-------------

The registers, their addresses, fields and reset values are given in
"Doppler estimator macro: interface", section "Registers". Configuration
registers may be written at any time and take effect at their next sampling,
as stated for each unit above.

From release 2.1 the register file sets the sticky ``WRITE_REFUSED`` bit
(``STATUS`` bit 5) in the cycle in which it refuses a write, on the condition
that ends the access with ``apb_pslverr``: an unlisted address, or a
read-only register (the error of release 1.1). Writing 1 clears it, writing
0 leaves it, and only ``rst_n`` resets it. A read of an unlisted address
leaves it. A refused write is never a write to ``STATUS``, so the bit cannot
meet its own clearing write. Bits 4:0 behave as before, and releases 1.0 to
2.0 read bit 5 as 0.

We need the bit because the chip's system bus completes a posted write
before the APB access ends, so the error of a refused write never reaches the
processor. Software polls ``WRITE_REFUSED`` instead. The bit cannot record a
write that the bridge itself refuses around a reset (`Release of the
bridge`_).

Clocks, resets and test
-----------------------

``clk`` drives the whole data path and the register file. ``pclk`` drives
only the APB bridge. A register access crosses from ``pclk`` to ``clk`` by a
four-phase request and acknowledge handshake: the bridge raises the request
with address, write data and direction held, the register file performs the
access once, holds the read data and raises the acknowledge, the bridge
completes the transfer and drops the request, and the register file drops the
acknowledge. The next request waits for the acknowledge to fall. Each
handshake signal passes through a two-flop synchronizer.

Resets
~~~~~~

Each reset pin passes through a two-flop synchronizer in its own domain, which
asserts asynchronously and releases on the second clock edge. These are the
only flops with an asynchronous reset. A second copy of each synchronized
reset is carried into the other domain through two plain flops, so that it
asserts and releases synchronously there and no logic of a running domain
changes between its clock edges. Every other flop has a synchronous reset, or
none, and the ``clk`` domain's reset reaches its units through two registered
fan-out stages.

.. list-table::
   :header-rows: 1

   * - event
     - ``clk`` domain
     - ``pclk`` domain
   * - ``rst_n`` low
     - data path, register file and handshake cleared; ``s_axis_tready`` low from the second rising ``clk`` edge after ``rst_n`` falls (from release 3.0) and ``m_axis_tvalid`` from the fifth
     - bridge cleared; each access ends in its first access cycle with ``apb_pslverr`` set, sends no request and has no effect
   * - ``presetn`` low
     - handshake flops cleared; data path and registers keep running and keep their values
     - bridge cleared; each access ends in its first access cycle with ``apb_pslverr`` set
   * - both low
     - as for ``rst_n``
     - as for ``presetn``

While either copy of a reset is asserted in ``pclk``, the bridge answers every
access in its first access cycle with ``apb_pready`` and ``apb_pslverr`` high
and ``apb_prdata`` zero. An access that is in progress when a reset asserts
ends so in the first ``pclk`` cycle after that reset's ``pclk`` copy asserts,
unless it completed before. A write whose request reached the register file
before ``rst_n`` asserted is undone by the reset, and a read that completes
with OKAY as ``rst_n`` asserts returns the value from before the reset. After
either reset no request is pending on either side, so no access is replayed
or lost silently.

A write in progress when ``presetn`` asserts acts in the register file if the
register file took its request before the ``clk`` copy of ``presetn`` cleared
the handshake, and not otherwise. The window follows from the two
synchronizers:

* The ``clk`` copy of ``presetn`` asserts on the second rising ``clk`` edge
  after ``presetn`` falls and clears the register file's handshake on the
  third.
* The register file takes a request on the third rising ``clk`` edge after the
  request rises (two synchronizer flops, then ``pending``) and carries the
  access out in the next cycle, whatever the handshake's reset does then.

The write therefore acts when ``presetn`` falls after the first rising ``clk``
edge that follows the request, which comes within one ``clk`` cycle of it. We
allow one more cycle, because either synchronizer may resolve a cycle late,
and take the window as the 2 ``clk`` cycles after the request rises:

* ``presetn`` falling before the request rises leaves the write without
  effect.
* ``presetn`` falling more than 2 ``clk`` cycles after the request rose lets
  the write act, although the bridge ends the access with ``apb_pslverr``. A
  listed register takes the write, and a refused write sets
  ``WRITE_REFUSED``.
* Inside the window either may happen.

The bridge raises the request at the rising ``pclk`` edge that ends the setup
phase, once the acknowledge of the previous access has fallen. That takes one
``pclk`` cycle after the previous access ended, so an access that begins in
the next cycle raises its request one cycle after its setup phase.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 8 ``pclk`` cycles (32 ns, 34
``clk`` cycles). The copy in the other domain asserts within three cycles of
that domain. Clearing the handshake then takes one cycle on each side, and
the far side must see the cleared request or acknowledge through its own two
flops and one more edge, which is four cycles. In ``pclk`` cycles, the slower
clock, that is 3 + 1 + 4 = 8. The ``clk`` domain's own synchronizer and
fan-out stages need 4 ``clk`` cycles, which fit well inside.

After ``rst_n`` rises, ``s_axis_tready`` rises within 6 ``clk`` cycles.

Release of the bridge
~~~~~~~~~~~~~~~~~~~~~

The bridge refuses an access whose setup phase ends on a rising ``pclk`` edge
at which either copy of a reset in ``pclk`` is still asserted.

* After ``rst_n`` rises, its synchronizer in ``clk`` releases on the second
  rising ``clk`` edge, within 1.9 ns, and the ``pclk`` copy releases on the
  second rising ``pclk`` edge after that. This is the second rising ``pclk``
  edge after ``rst_n`` rises if the ``clk`` synchronizer has released before
  the first, and the third otherwise. The bridge therefore refuses accesses
  for up to 3 ``pclk`` cycles (12 ns) after ``rst_n`` rises and accepts them
  from the fourth rising edge at the latest.
* After ``presetn`` rises, the bridge's own synchronizer releases on the
  second rising ``pclk`` edge, so the bridge refuses accesses for 2 ``pclk``
  cycles and accepts them from the third edge.

A refused write sends no request to the register file, so ``WRITE_REFUSED``
cannot record a write that is refused during a reset or in these cycles
after it. After either reset, software therefore reads a listed register
until a read ends without ``apb_pslverr``, and only then posts writes. A read
is not posted, so its error reaches the processor.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Clock gates (the ``clock_gate`` wrapper on the kit's ICG cell, with its test
enable on ``scan_en``) stop the lanes when the transform is idle, the
post-processing units when no profile is being processed, and the rotation
generator between sweeps, except in the cycle of a symbol strobe and of a
track update. ASAP7 scan flops have no reset pin, so every gate is enabled
while its branch's registered reset is asserted, otherwise gated state would
keep its old value through a reset.

Every flop except the reset synchronizers is a scan flop, in eight chains
stitched by location (chains 0 to 6 on ``clk``, chain 7 on ``pclk``). In
``test_mode`` the synchronized resets are taken straight from the pins. In
``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

Throughput and latency
----------------------

The stated throughput is one group of L taps every 512 cycles.

The first synthesis at L = 4 gave 39,034 cells, and its placement 40,441
standard cells without taps. Each lane with its twiddle unit adds about 5,000
cells, so L = 6 comes nearest the planned 50,000 placed cells (about 50,500),
and it is the design's default. At L = 6 the last group computes taps 60 to
63 on four lanes and leaves two idle. With blocks
supplied at full rate, the number of cycles from the first accepted beat to
the last tap written, divided by the groups completed, is at most 520 over
eight reference symbols of four antennas. A block takes 256 cycles to load,
so the transform never waits for input when blocks arrive at that rate.

When the transform is idle and the block may start, it starts within 16 cycles
of its buffer becoming full. The last tap of a profile is written within 128
cycles of its buffer's release, and post-processing ends within 1,024 cycles
of that write. A rejected block counts in ``INGEST_ERRORS`` within 8 cycles of
the beat that ends or closes it. A strobe acts at the rising ``clk`` edge after
the one that captures it from ``slot_in``. A sweep sends each beat within 24
cycles of the previous one when ``m_axis_tready`` is high, so 16 beats take
under 400 cycles after a strobe.

Floorplan and budgets
---------------------

Sizes
~~~~~

The plan's first estimate was 6,500 um2 of synthesized standard cells and
4,301 um2 of macros (six 16.72 x 42.0 um and one 14.63 x 6.0 um). Layout adds
8 to 24% of cell area (hold buffers at the SRAM inputs and on scan paths, the
clock tree and repair) and about 110 um2 of taps. The utilization of 54% is
that of the routed block, so the core is

    (synthesized area x growth + taps + macros) / 0.54

which is about 22,000 um2 for a 16% growth, an outline of about 187 x 117 um at
1.6:1. The height is a multiple of 2.16 um (eight rows and 45 M4 tracks) and
the width a multiple of 0.432 um (eight sites and nine M5 tracks), so that
abutted copies keep rows, pins and straps on the column's grid. The outline is
fixed at RTL freeze from the measured area.

Floorplan
~~~~~~~~~

Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - band (x, um)
     - contents
   * - 0 to 15
     - APB bridge, register file, ingest, west port registers, synchronizers
   * - 15 to 32
     - ``u_pingpong_0`` (south) and ``u_pingpong_1`` (north), pins facing east
   * - 32 to 110
     - the lanes with their twiddle tables, the sample broadcast at the west end
   * - 110 to 145
     - the four banks, two at the south edge and two at the north edge
   * - 145 to 187
     - post-processing with ``u_history``, rotation generator, ``axis_out`` within 10 um of the east edge

The power grid has M1 and M2 rails, M5 and M6 straps (M5 crosses the SRAMs'
M4 supply pins), and M8 and M9 straps with the block's supply pins on M9.
Signals route on M1 to M7.

Timing budget
~~~~~~~~~~~~~

At SS a scan flop's clock to output is 80 to 95 ps and its setup about 25 ps.
With 28 ps of uncertainty, 5% OCV on cells, nets and the unshared tree, and
some local skew, we budget about 700 ps of logic per register stage and about
600 ps after an SRAM read (218 ps and its 10% derate). Synthesis runs with
extra setup margin so that placement starts near these figures.

Port budgets count from the mean clock arrival at the macro's registers. The
specification's I/O delays hold at the column's edge. Between a partition pin
and the column's pin sit the top's port buffer and channel (about 30 ps). At
the column the mean arrival is that of a register in one instance, so a stream
path into another instance shares no clock path with it and carries about
40 ps more of OCV. The partition's own stream budgets are tighter by 70 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - I/O delay at the column (ps)
     - at the partition (ps)
     - left inside (ps)
     - consequence
   * - ``s_axis_*``
     - 423
     - 493
     - 420
     - inputs registered at the west edge
   * - ``m_axis_*``
     - 612
     - 682
     - 231
     - outputs straight from flops at the east edge, ``m_axis_tready`` only into the skid buffer
   * - ``slot_*``
     - 330
     - 621
     - 292
     - register under the pins; each half stays within 320 ps (330 less the 10 ps skew between instances)
   * - ``apb_*``
     - 2000
     - 2000
     - 1970
     - none

Clock insertion delay is at most 350 ps and skew at most 80 ps, so that all
eight instances balance against the chip's tree. SLVT cells are at most 28%
of all cells. Static IR drop is at most 1% per rail inside the partition and
2% at the column, since the two add up to the 3% of the chip.

Column
------

``doppler_column`` abuts the eight instances, ``u_carrier_0`` at the south, so
that ``slot_out`` of one instance meets ``slot_in`` of the next. The column's
``slot_in`` feeds ``u_carrier_0`` and its ``slot_out`` comes from
``u_carrier_7``. ``apb_paddr``, ``apb_pwdata``, ``apb_penable`` and
``apb_pwrite`` are shared, while ``apb_psel``, ``apb_prdata``, ``apb_pready``
and ``apb_pslverr`` are per instance (bit or word i for ``u_carrier_i``), as
are both streams and the scan ports. Clocks and resets are shared. The column
has no registers of its own.
