Design review
=============

Three reviews of the plan worked concrete cases through it and reported the
faults that they could show. The specification was corrected for every
finding, and each row names the test or run that covers it. The status column
says whether that test or run has passed on the current design.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-1
     - The register handshake was reset in one domain only, so a reset of one
       clock domain alone replayed or lost an APB access, or completed one with
       OKAY during reset.
     - high
     - Each reset is synchronized into both domains, the handshake flops on
       both sides clear while either reset is asserted, the bridge answers
       with PSLVERR during either reset, and the minimum reset length covers
       both synchronizers and one handshake round trip.
     - bench runs ``reset_apb`` and ``resets``
     - passes
   * - DR-2
     - Scan flops have no reset pin, so a reset while a branch's clock gate
       was off left gated state (the rotator's phases, valid bits) unchanged
       or unknown.
     - high
     - Every clock gate is enabled while its branch's registered reset is
       asserted.
     - bench run ``resets`` (reset between two symbol strobes, compared with
       the model), four-state reset simulation
     - passes on the RTL and the routed netlist (``make reset-xcheck``)
   * - DR-3
     - After reset the banks and the history table hold no valid data, so the
       correlator summed garbage and association matched tracks that did not
       exist.
     - high
     - Valid bits and reference-symbol numbers per bank position and valid
       bits per history entry, in flops cleared by ``rst_n``. Only valid
       consecutive pairs are summed, and Doppler stays 0 with its valid bit
       clear until then.
     - bench run ``startup``
     - passes
   * - DR-4
     - A 64-tap cluster at full scale over seven pairs wrapped the 40-bit
       lag-product sum.
     - medium
     - Each lag product is narrowed by one bit before it is added.
     - bench run ``fullscale``
     - passes
   * - DR-5
     - Back-pressure across a symbol strobe made the rotator miss the strobe
       or tag new phasors with the old symbol.
     - medium
     - Phases advance at every strobe. A strobe during an unfinished sweep
       abandons its rest, sets a sticky flag and counts.
     - bench run ``backpressure`` (``m_axis_tready`` low across three strobes)
     - passes
   * - DR-6
     - At L = 3, 5 or 6 the last group wrote taps beyond 63 over taps 0 and 1,
       or shifted the next profile by one tap.
     - medium
     - Lanes beyond tap 63 stay idle, a write enable per tap, and the pair
       register restarts at every profile.
     - lane-count test at L = 3, 4, 5 and 6 (``tests/lanes``)
     - passes
   * - DR-7
     - The kit's model of ``fakeram_256x64`` ORs a write into the old word and
       drives X while the chip enable is low.
     - medium
     - The project's own models of both macros, named in the sign-off
       configuration and used by every simulation.
     - every bench run, buffer and bank reuse in ``workload``
     - passes
   * - DR-8
     - The core was sized from the synthesized area, so the routed block would
       exceed 54%, and a height off the row and track grid put abutted pins
       off track.
     - high
     - The core is sized from the measured growth, with a height that is a
       multiple of 2.16 um and a width that is a multiple of 0.432 um.
     - floorplan check in CI, routed utilization
     - passes (53.8% routed on the frozen outline, run 008)
   * - DR-9
     - The stage budget left out the derate on logic and tree and the local
       skew.
     - medium
     - About 700 ps of logic per stage and 600 ps after an SRAM, synthesis
       with extra setup margin.
     - placed timing at SS with scan, clock gates, OCV and uncertainty
       (``runs/``)
     - passes (+29.2 ps placed, run 002)
   * - DR-10
     - Port budgets were counted at both levels, so flat timing of the column
       failed by the top's share, and the two halves of the slot bus could not
       close together.
     - medium
     - The I/O delays hold at the column's edge. The partition's stream
       budgets are tighter by the top's share and by the OCV of clock paths
       that flat timing does not share (70 ps in all), and each slot half
       keeps within 320 ps.
     - partition SDC, flat timing of the column
     - passes (flat timing, +35.0 ps setup and +6.1 ps hold, run 008)

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R2-1
     - The correlator measures the phase change per reference-symbol
       interval, but the rotator added it at every OFDM symbol, four times too
       fast at one reference every four symbols.
     - high
     - A ``SPACING`` register. The step is the Doppler times 2^16 divided by
       ``SPACING``, rounded half to even, and the Doppler output is defined as
       the angle per reference interval.
     - model self-test against a physical channel at a spacing of four, bench
       run ``workload``
     - passes
   * - R2-2
     - A dropped reference symbol left two stored symbols adjacent, and their
       product counted as a valid lag-one pair. A rejected block had no
       defined outcome.
     - medium
     - Each bank position keeps a valid bit and its reference-symbol number,
       and only pairs whose numbers differ by one are summed. A rejected block
       writes no profile, and ingest resumes after the closing beat.
     - bench runs ``startup`` and ``ingest_errors``
     - passes
   * - R2-3
     - The copy of a reset in the other clock domain asserted asynchronously,
       so a running master could sample ``apb_pready`` and ``apb_pslverr``
       mid-change and take a lost write as done.
     - high
     - Each cross-domain copy is two plain flops, so assertion is synchronous
       too, and the minimum reset lengths include it.
     - bench run ``reset_apb``
     - passes
   * - R2-4
     - Phase accumulators followed cluster numbers, so a new path below an
       existing one took over its phase.
     - medium
     - The associated track selects the Doppler, the phase accumulator and the
       ``m_axis_tuser`` field, and a new track starts at phase 0.
     - bench run ``clusters``
     - passes
   * - R2-5
     - The overrun rule dropped ``m_axis_tlast`` from a beat that was already
       presented, or discarded a beat held in the skid buffer.
     - medium
     - Every beat that entered the skid buffer drains unchanged. Overrun, and
       the missing tlast, apply only when the sweep's last beat had not entered
       the buffer.
     - bench run ``backpressure``
     - passes

Findings of the review of the 1.2 GHz grade plan
------------------------------------------------

The third review read the grade's budgets across both levels against release
1.1's reports. The rows below name the run that covers each finding; the
figures are those of the release run named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - GR-1
     - The inside figures left out the 28 ps uncertainty and the column's
       share of the stream ports, so at 833 ps the partition could pass while
       flat column timing missed by about 25 ps west and 16 ps east.
     - high
     - The partition's constraints keep the share measured on release 1.1
       (partition slack less flat column slack plus the 70 ps reserve): 478 ps
       west and 629 ps east.
     - ``make flat-timing-1200`` at SS and FF, per interface, beside the
       partition's port slack (back-end notes, section "The 1.2 GHz grade")
     - passes
   * - GR-2
     - On the path from ``m_axis_tready`` to the ``axis_out`` enables every
       data cell was SLVT but the hold buffer ``hold3185``, so the threshold
       swap could not give the 17 ps that the port needed.
     - high
     - The closure stage removes the buffer when the port's hold at FF, less
       its delay, stays above 3 ps (21.7 ps less 11.4 ps). The column's hold
       repair then padded the pin with 53 ps of buffers at SS, because its
       placement estimate read the spine branches' spread twice as routed;
       the grade's column estimates the spines on M6, which leaves one buffer.
       No register clock moved and the RTL is unchanged.
     - the grade's ECO stage report, ``make flat-timing-1200`` stream_out,
       and sign-off of both configurations (run record "The 1.2 GHz grade")
     - passes
   * - GR-3
     - Release 1.1 used 53.96% of the outline, 9.2 um2 under 54%, so a fresh
       implementation at 833 ps could not fit and Vt alone was marginal on
       the correlator's path.
     - high
     - The grade starts from release 1.1's routed database; threshold swaps
       cost no area, sizing adds no buffers, and the stage prints area and
       SLVT share after every step.
     - ``runs/runs.csv`` rows of every grade run; correlator path
       ``vector_x[38]`` from -70.7 ps to positive (run record)
     - passes
   * - GR-4
     - Two abutted slot halves that each used the 541 ps inside reached about
       1,026 ps between registers against 795 ps available.
     - medium
     - Each slot half is capped at the neighbour's 292 ps less 10 ps of skew,
       a constraint of 551 ps.
     - ``make flat-timing-1200``, slot bus of every neighbour pair at SS and
       FF
     - passes


Faults found after release
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - RF-1
     - The patch ``ro_write_error`` changed the partition's RTL, bench and
       model but not the column's bench, and the column's description still
       named release 1.0's RTL. Release 1.1's column (runs 014 and 016)
       therefore checked release 1.0's write rule, not the function of the
       layout it signed off, and the grade's column, which reads the patched
       RTL, failed its ``registers`` run at cycle 6924 (a write to 0x000 that
       ended with ``apb_pslverr`` set).
     - high
     - The column bench's diff for the new rule is part of the patch
       (``column_bench.patch``, 54 lines), and both columns' descriptions are
       the patched copy's, with the patched cases. The released bench is
       unchanged.
     - ``make eco-column-bench-fails`` (three runs caught on release 1.0's
       RTL), and bench, gate-level runs, coverage and mutants of both columns
       in the release run of 1.2.1 (run 017)
     - passes

Findings of the review of the spare-cell plan
---------------------------------------------

The fourth review read the plan's section on spare cells against release 1.1's
measured figures. A group is 4.266 um wide (1.152 um2), and 65 groups take
74.9 um2 and 845 cells.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - SR-1
     - Downsizing down to +60 ps at 941 ps spends the slack and area that a
       faster grade needs: a path at +150 ps keeps +42 ps at 833 ps, but taken
       to +61 ps it has -47 ps there.
     - high
     - A cell is downsized only where its output slack at SS stays above
       130 ps at 941 ps, and the spare count follows the area that frees, up
       to 1%.
     - the spare stage's slack histogram before and after, and the area freed
       against the spares placed (run 018: 39.5 um2 freed for 41 groups, in
       the first attempt; runs 019 and 020: with the second attempt 156.8 um2
       freed, 65 groups; no end fell under 130 ps through a downsized cell in
       any; run 021, the release run: the same)
     - passes (run 021)
   * - SR-2
     - A fix flop joined to the nearest clock leaf takes the wrong clock or
       gate: ``pclk`` and ``clk`` leaves mix in the west band, and gated
       branches in the east band.
     - high
     - A fix joins the leaf of the clock and gated branch of the registers
       that its logic drives, found by query, and a chain of that clock; the
       spare report lists the nearest leaf of every branch for each group.
     - the spare report's leaf table (written in runs 018 to 021); the
       first metal-only fix (release 2.1, run 022): its flop takes the leaf
       net on the clock pins of the five status flops (``clknet_leaf_3_clk``,
       ungated ``clk``), found from those pins, and the chain that holds them
       (chain 2); the clock-tree check reads it reached by ``clk`` at SS, TT
       and FF in both modes, and the scan trace and shift read it on chain 2
     - passes (run 022)
   * - SR-3
     - The spare flops have no RTL register, so a register-by-register proof
       may report them.
     - medium
     - Sign-off's equivalence and the project's proof of the routed netlist
       against release 1.1's RTL must pass with the spares in.
     - ``make spares-equivalence`` and sign-off of ``doppler_spares`` (runs
       018 to 021); in release 2.1 the command's equivalence matches the
       used flop to ``status[5]`` unaided, and ``make fix-equivalence``
       renames it in a copy of the netlist (run 022)
     - passes (runs 021 and 022)
   * - SR-4
     - The full-scan rule fails on 65 unchained spare flops, or is loosened
       blindly.
     - medium
     - The floorplan and scan check exempts ``spare_*`` flops by name and
       count, and every other flop stays in a chain.
     - ``make spares-floorplan-check`` and its bad input
       (``make spares-floorplan-check-fails``), runs 018 to 021
     - passes (run 021)
   * - SR-5
     - Listing the used spares as exceptions of a metal-only fix would let
       them be swapped or moved unseen.
     - low
     - The fix holds the base layers with no exception and cells added,
       removed, moved and resized at 0, and the clock tree with the one leaf
       net as its exception.
     - the first metal-only fix's sign-off configuration
       (``signoff/doppler_write_refused.toml``): base layers, placement and
       the layers M7 to M9 and V6 to V8 pass with no change, and the clock
       tree with the used flop as its one exception; cells added, removed,
       moved and resized 0 (run 022)
     - passes (run 022)

Findings of the review of the metal-only fix plan
-------------------------------------------------

The fifth review read the plan's section on the metal-only fix of release 2.1
against release 2.0's measured figures, looking for faults of the fix in
operation, at resets and mode changes, and against the budgets. Shift-mode
hold was not computed there; the fix's sign-off reads it (+6.2 ps at FF in
both modes, run 022).

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - MF-1
     - The used spare flop keeps its ``spare_*`` name, so the own scan and
       clock-tree checks, which find spares by name, would still count 65
       and either fail or exempt the link that the fix adds.
     - medium
     - A ``spare_*`` flop counts as unused only while its clock pin is on a
       tie net. The fix's configuration names the spares it uses
       (``eco/write_refused_flag/spares.txt``), and the checks expect those
       on a chain and on the clock tree: 64 unused spare flops, chain 2 one
       flop longer (1,075), 7,526 ``clk`` pins.
     - ``make fix-floorplan-check``, ``fix-clock-check``, ``fix-scan`` and
       ``fix-checks``, with the bad inputs of ``make
       fix-floorplan-check-fails``, ``fix-clock-check-fails`` and
       ``fix-scan-fails`` (the used flop off its chain, its clock pin tied
       again), run 022
     - passes (run 022)
   * - MF-2
     - After a reset, software posts a write within the bridge's release
       delay. The bridge refuses it and sends no request, the error of the
       posted write is dropped, and the flag, just reset, reads 0.
     - medium
     - The specification states that the flag cannot see writes that the
       bridge refuses, gives the bridge's release delay (3 ``pclk`` cycles
       after ``rst_n`` rises, 2 after ``presetn``) and the rule: after either
       reset, read a listed register until a read ends without
       ``apb_pslverr``, then post writes.
     - partition bench, run ``reset_apb``: 16 resets on both pins, with the
       flag set or clear before and the first access at ``pclk`` edge 1 to 4;
       a write in the first ``pclk`` cycle after the reset ends with
       ``apb_pslverr`` and leaves the flag, ``rst_n`` clears it and
       ``presetn`` alone keeps it, and the read-first sequence is followed by
       a refused write that must set the flag; fails on release 2.0's
       function (``make eco-bench-fails PATCH=write_refused_flag``), run 022
     - passes (run 022)
   * - MF-3
     - An unlisted write reaches the register file just before ``presetn``
       asserts. The flag is set at the next edge although the bridge ends
       the access with ``apb_pslverr``, so a bench written from "presetn
       leaves the flag as it is" would expect 0.
     - low
     - The specification states that an access whose request reached the
       register file before the ``clk`` copy of ``presetn`` cleared the
       handshake still acts there, and gives that window in ``clk`` cycles;
       the bench accepts either outcome only inside it.
     - partition bench, run ``reset_apb``: ``presetn`` falls in each ``pclk``
       cycle of a refused write and in ten steps of a third of a ``clk``
       cycle through the window; the APB side must see ``apb_pslverr`` every
       time, the flag must be 0 when ``presetn`` falls before the request
       and 1 when it falls more than 2 ``clk`` cycles after it, and either
       is accepted inside; fails on release 2.0's function, run 022
     - passes (run 022)

