stcpm: design plan
==================

stcpm is the detector of a dual-transmitter telemetry receiver. Two antennas on the test article send one data stream, space-time coded, as Tier II multi-h CPM (quaternary symbols, indices 4/16 and 5/16 alternating, 3RC frequency pulse). Both signals reach the single receive antenna over their own path, with their own delay and complex gain. The chip takes the downconverted signal from an 8-bit I/Q ADC, tracks both paths, and returns the decoded bits on a 4-bit output port. It is one flat level, ``stcpm_chip``: a ring of 64 pads in IHP SG13G2 around the core ``stcpm_core``, which holds six units and seven SRAMs and runs at 115.2 MHz. Because the chip is flat, its flat timing is its own timing, and no level below it is hardened.

This document is the specification. The ports, registers, packets and frames are specified in the interface document, and the review findings in the design review table.


Signal format
-------------

Symbols and modulation
~~~~~~~~~~~~~~~~~~~~~~

Each transmitter sends quaternary symbols a in {-3, -1, +1, +3}. The modulation index alternates with the symbol index n, counted from the first symbol of each pilot block: h = 4/16 for even n and 5/16 for odd n. The frequency pulse is 3RC, so the phase at time t is

    phi(t) = 2 pi sum_i h_i a_i q(t - i T),   q(t) = (t - (3T / 2 pi) sin(2 pi t / 3T)) / 6T for 0 <= t <= 3T, 1/2 after.

We measure phase in units of pi/16. The phase state theta_n (the phase before symbol n, all earlier symbols complete) then moves by 4a after an even symbol and by 5a after an odd one, modulo 32. An odd symbol changes the parity of theta, so the parity at every n is known to the receiver.

Space-time code
~~~~~~~~~~~~~~~

Data are sent in code blocks of two symbols (n even, n+1). Four data bits d0 d1 d2 d3 give u = G(d0 d1) and v = G(d2 d3), with the Gray map G(00) = -3, G(01) = -1, G(11) = +1, G(10) = +3. Transmitter 1 sends (u, v) and transmitter 2 sends (-v, u). A block carries 4 bits in two symbol periods, so the channel rate is 2 bits per symbol period.

The code is enforced by the trellis, because one trellis step covers one code block and its 16 branches are exactly the 16 codewords. A pair of sequences that only the exchange of the two transmitters tells apart, such as (u, v) and (-v, u) against (-v, u) and (-u, -v), is then never a path of the trellis unless both are codewords. Inside the detector a branch is numbered by its symbol indices (see Step arithmetic); the survivor memory turns the traced branch back into the data nibble d0 d1 d2 d3 at its output.

Pilot blocks and intervals
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream is a sequence of pilot intervals. Each starts with a pilot block of P symbols and continues with D data symbols (D/2 code blocks). P is 34 or 66 and D is even, from 64 to 1024. The pilot symbols are fixed tables, one per transmitter (``model/stcpm_model.py``, ``PILOT_TX1`` and ``PILOT_TX2``). The first two pilot symbols are a run-in: they let the 3RC memory of the last data symbols die out, and no estimate uses them. The remaining 32 (or 64) symbols are chosen so that the two transmitters' waveforms are nearly orthogonal and each carries timing information. Each pilot interval is processed from the sample buffer after the next pilot block has arrived.

The receiver takes the phase reference of interval k from pilot k. The phase at the first data symbol relative to the pilot's first symbol is known from the pilot table, so the trellis starts each interval in a known joint state.

Rates
~~~~~

The ADC rate is fixed at 9.6 MS/s. SPS, the samples per symbol, is even, from 2 to 16, so the symbol rate is 9.6 / SPS Msym/s and the channel rate 19.2 / SPS Mbit/s: 9.6 Mbit/s at full rate (SPS = 2) and 2.4 Mbit/s at quarter rate (SPS = 8). The payload rate is the channel rate times D / (D + P), for example 8.99 Mbit/s at SPS = 2, D = 992, P = 66.


Trellis
-------

Reduced states
~~~~~~~~~~~~~~

The detector works on the principal pulses of the pulse-amplitude decomposition. With these pulses the received waveform of a transmitter is modelled as sum_n e^(j pi theta_n / 16) p_(a_n)(t - nT): the phase state before a symbol times a pulse that depends on the symbol value and on the parity of n. The four pulses for each parity span three symbols and are fitted to the 3RC waveform by least squares in the model; they leave 1.2% of the signal energy unexplained.

The full phase state of a transmitter is theta modulo 32, which at a known parity takes 16 values. The reduced state keeps theta modulo 16, 8 values at a known parity, numbered s = (theta mod 16) >> 1. The dropped bit, the pi bit b = theta >> 4, is kept with each survivor, because the states that it merges are a half-turn apart and their branch metrics differ only in sign. Per-survivor processing of the pi bit costs one bit per transmitter and state, and a sign inside the loop. The joint state is (s1, s2), numbered 8 s1 + s2, 64 states in all.

A step covers one code block, starting at an even symbol. For branch (u, v) the phase of transmitter 1 moves by 4u + 5v and that of transmitter 2 by -4v + 5u, modulo 32. The parity of both flips in every step. Each state has 16 branches, which come from 16 predecessor states, and the survivor's pi bits follow from the predecessor's pi bits and the carry of the move.

Branch metrics
~~~~~~~~~~~~~~

For each transmitter t and each symbol n the correlator forms four matched-filter outputs z_(t,a)[n], one per symbol value, from the interpolated samples of that transmitter (2 per symbol, 6 complex taps over three symbols). The pulses are complex, because the phase of the symbol itself ramps inside them, and the pulse of -a is the conjugate of that of +a, so two real filters per symbol magnitude give all four outputs. With the gain g_t of the interval and w = z conj(g), the branch metric of step m (symbols n = 2m and 2m+1) from predecessor (s1, b1, s2, b2) along branch (u, v) is

    lambda = (-1)^b1 L1[s1][uv] + (-1)^b2 L2[s2][uv] - (-1)^(b1 xor b2 xor c) X[d][uv]

    L1[s][uv] = Re{ w1_u[n] e^(-j pi r / 16) } + Re{ w1_v[n+1] e^(-j pi (r + 4u) / 16) },   r = 2s + parity
    L2[s][uv] = Re{ w2_(-v)[n] e^(-j pi r / 16) } + Re{ w2_u[n+1] e^(-j pi (r - 4v) / 16) }
    X[d][uv]  = Re{ kappa_uv e^(j pi 2d / 16) },   d = (s2 - s1) mod 8,  c = 1 when s2 < s1

kappa_uv = conj(g1) g2 K_uv, where K_uv is the cross-energy of the two transmitters' pulses within the block: the four pulse pairs of the block with their relative phases, at zero relative delay. X removes the cross term of the squared distance, which the per-transmitter correlations leave in. Terms between blocks, the relative delay and the per-branch pulse energies are left out; the model shows the floor that this leaves (see Performance).

The correlator and branch-metric unit computes the three tables for a step, 3 x 128 values, before the step starts. All three are 12-bit signed. Every value inside the loop is then a table value with a sign, so the loop holds no multiplier.

Step arithmetic
~~~~~~~~~~~~~~~

The symbol values are indexed 0 to 3 for -3, -1, +1, +3, and the branch index is uv = 4 iu + iv with iu = index of u, iv = index of v. Let p be the parity of theta at the start of the step and p' = 1 - p the parity after it. Both transmitters share the parity, and the first data step of an interval has p = 1 (P/2 is odd for both pilot lengths). For transmitter t the move is M_1(uv) = 4u + 5v and M_2(uv) = -4v + 5u, integers from -27 to 27.

- Predecessor of destination state s' along uv: s = (s' + F_t(uv)) mod 8, with F_t(uv) = floor((p' - M_t(uv)) / 2).
- New pi bit: b' = b xor k, where k is bit 4 of (2 s + p + M_t(uv)) mod 32, with s the predecessor.
- Cross-term sign: c = 1 when s2 < s1, for the predecessor (s1, s2).

The correlator hands over the tables by destination, so the ACS array reads them without a second index: L1'[s1'][uv] = L1[(s1' + F_1(uv)) mod 8][uv], L2'[s2'][uv] likewise, and X'[d'][uv] = X[(d' + F_2(uv) - F_1(uv)) mod 8][uv] with d' = (s2' - s1') mod 8.

Path metrics
~~~~~~~~~~~~

Path metrics are 14-bit unsigned distances, smaller is better. The candidate along uv from predecessor (s1, b1, s2, b2) is

    M_pred - M_min + 6144 - (-1)^b1 L1' - (-1)^b2 L2' + (-1)^(b1 xor b2 xor c) X'

where M_min is the smallest metric of the bank being read (kept from the previous step's write-back). The offset 6144 = 3 x 2048 keeps every candidate at 0 or above, and a candidate above 16383 saturates there. Among equal candidates the lower branch index wins. The best state of a step is the lowest new metric, the lower state index on a tie. At the first step of an interval the start state (s1, s2) from the start phases in ``rtl/stcpm_pkg.sv`` has metric 0 and pi bits from the same phases, and every other state 16383. These rules make the ACS array exactly reproducible by the model.

ACS schedule
~~~~~~~~~~~~

N ACS units (``ACS_UNITS``, 2, 4 or 8) each finish one state per cycle, and the pipeline from metric read to write-back is 8 cycles, so a step takes 64/N + 8 cycles: 40 at N = 2, the chip's count. The metric store holds two banks of 64 x (14 + 2) bits, metric and pi bits, and the banks swap at each step. The schedule takes destination states in the order 8 s1 + s2, N per cycle, so the units of one cycle share s1 and the tx-1 part of their predecessors. A step reads its own bank only, and the next step starts after the last write-back, so no stage reads a metric of the current step before it is written.

At the end of each step the array gives the best state (lowest metric, lowest index on a tie) to the survivor memory, and the 64 decisions (4 bits each) of the step.

The handover is the same for every N. The correlator holds ``tab_ready`` with ``tab_parity``, ``tab_first`` and ``tab_last`` until the array answers with ``tab_take``, which may come in the same cycle. During the step the array addresses the table rows with ``tab_s1`` and ``tab_s2`` (one row of L2' and X' per unit) and reads ``tab_l1``, ``tab_l2`` and ``tab_x`` in that same cycle, so the correlator keeps the taken tables unchanged until the next take. Decisions leave with ``dec_valid`` in groups of N: ``dec_state`` is the first state of the group, and state ``dec_state`` + i has its branch in ``dec_branch`` bits 4i+3 to 4i. ``step_done`` is a one-cycle pulse after the last write-back, and ``step_first``, ``step_last``, ``step_parity`` and ``best_state`` hold the step's flags and best state with it.

Performance
~~~~~~~~~~~

A step covers two symbols, so the trellis capacity is 4 bits per 64/N + 8 cycles: 11.5 Mbit/s at N = 2 and 19.2 Mbit/s at N = 4, against the 9.6 Mbit/s that the ADC delivers at SPS = 2.

The reduced metric leaves a floor. In the fixed-point model (five seeds, SPS = 2, D = 256, P = 34, transmitter 2 at 6 dB below transmitter 1 and 0.1 symbol later, 4,480 blocks counted from the second interval) the detector makes 31 block errors at 30 dB and the same 31 with no noise at all, 28 with equal gains, 72 with a quarter-symbol relative delay and 47 at 20 dB. The floor of about 0.7% of blocks comes from the terms that the tables leave out: the pulse energies, which differ by about a factor of two between the outer and inner symbol values, and the terms between blocks. A per-branch energy term cut the noise-free errors at equal gains from 28 to 11 in a floating-point trial; it costs a fourth operand in every branch sum of the ACS array. The terms between blocks depend on the survivor's previous block, which the reduced state does not hold. This floor is listed as open in the design review (R20), and the figures come from ``python3 model/stcpm_model.py``.

These figures hold for an input level of 30 to 90 LSB for transmitter 1 at the ADC, with transmitter 2 6 dB below it, and for a symbol clock offset within 100 ppm either way at D = 256 and P = 34. Over that range the model, run as above with the level or the clock scaled, gives 0.67% to 0.83% block errors. Below it the ADC's rounding takes over (1.8% at 24 LSB, 27% at 12 LSB), and above it the sum of the two paths clips (0.94% at 100 LSB, 1.4% at 110 LSB). The timing loop moves the read position only at pilots, so the offset that it follows shrinks with the interval, to about 100 x 290 / (D + P) ppm: 30 ppm at D = 922, where the model gives 1.3% against 1.0% without offset. At 400 ppm and D = 256 the model makes 6.3% block errors.

Units and data flow
-------------------

Samples flow from the west edge to the east edge.

.. list-table::
   :header-rows: 1

   * - unit
     - prefix
     - function
     - memory
   * - sample capture
     - ``cap_``
     - DDR capture in the ADC domain, 16-entry Gray-pointer FIFO, sample buffer writer with descriptor queue, buffer reader, one cubic Farrow interpolator and one timing loop per transmitter
     - sample buffer
   * - channel estimation
     - ``chest_``
     - acquisition correlator, pilot correlation and timing error per transmitter, phase-step rounding and drift prediction, gain interpolation, cross-energy kappa
     - pilot gains
   * - correlator and branch metrics
     - ``bmu_``
     - four matched filters per transmitter and parity, the tables L1, L2 and X for each step
     - none
   * - ACS array
     - ``acs_``
     - N ACS units, metric store, predecessor read network, 16-way compare, normalization, best state
     - flops
   * - survivor memory
     - ``smu_``
     - decision writer, segment traceback, decoded-block queue
     - survivor RAMs
   * - control
     - ``ctl_``
     - host capture and FIFO, packet parser, registers, receiver state, output framer, out_clk divider
     - flops
   * - top
     - ``stcpm_``
     - pads, clock gates, test clock muxes, reset synchronizers, scan ports
     - none

Sample capture
~~~~~~~~~~~~~~

The ADC delivers I on the rising and Q on the falling edge of ``adc_clk``. A sample is the I of a rising edge and the Q of the falling edge after it, and each sample enters a 16-entry FIFO into the core domain. The FIFO is 16 bits wide with Gray pointers. Its read pointer, its clear and its synchronizers run on the core clock ahead of the capture unit's gate, so they keep working in the off state. There every word that arrives is dropped, and acquisition starts on an empty FIFO. Words are also dropped while the ADC side has capture stopped (its capture enable is synchronized into the core), which catches the last words of a stop that reach the core just after mode 1.

In the core domain the writer counts samples within the interval. In acquisition it only passes the live stream to the estimator. Once the estimator has found pilot k, the writer waits for the predicted start of pilot k+1 and then writes every sample into the sample buffer, two samples per word. At each pilot boundary it latches SPS, D and P as one descriptor, so an interval is always read with the settings it was sent with. A descriptor is queued only when the settings change, with the buffer address of the first interval that uses them, and the reader keeps using the last descriptor for later intervals. A rate change is held back while the two-entry queue is full, so no descriptor is lost. An entry leaves the queue when the reader starts the interval that uses it, and the interface (Where requests meet) gives the spacing of rate changes that keeps the queue from filling.

The reader starts an interval once the writer has passed the end of the next pilot block. It reads that pilot block first (the pilot pass), then the data of the interval and the first two symbols of the next pilot (the data pass). For each transmitter it runs an interpolator at that transmitter's integer sample offset and fractional phase mu: a cubic Farrow structure (Lagrange, 8-bit mu) that gives 2 samples per symbol, 10-bit I and Q. The NCO advances by SPS/2 input samples per output sample. The two transmitters' outputs are interleaved on one stream to the estimator and the correlator, with a valid and ready handshake, so the ACS array sets the pace of the data pass.

The timing loop of each transmitter is a PI filter on the timing error that the estimator returns once per pilot block. Its output moves mu, and mu carries into the integer offset. The integer offsets of both transmitters come from acquisition.

Channel estimation
~~~~~~~~~~~~~~~~~~

Acquisition correlates every SPS/2-th live sample with sign-quantized copies of the 64 pilot reference samples after the run-in, for each transmitter. Decisions start once the search has taken 64 grid samples, so that the line and the power average are filled. A grid point is above the threshold when ``49 |C1| > T x S``, with S a running sum of the grid samples' magnitudes (interface, Registers, 0x06, defines both terms). The compare is strict because a zero input gives C1 = 0 and S = 0, and such an input (an ADC in standby, for example) must never give a pilot, so the receiver stays in acquisition for as long as it lasts. A pilot is found when the transmitter-1 correlation peaks above the threshold and stays the largest for four more grid points. Transmitter 2 takes its largest correlation within four grid points of that peak, after transmitter 1's leakage into it, (57 - 47j)/1024 of C1, has been removed. At the workload's levels the pilot peaks sit at 1.15 times the reset threshold at worst, random data at 0.86 and noise at 0.69. The peak positions give each transmitter's integer sample offset. Acquisition uses no SRAM. A sample gap or an overflow in acquisition starts the search again, with its decisions waiting for 64 new grid samples, because positions count the samples read and a peak or line from before the gap would place the stream late by the samples lost.

With P = 66 the 32-symbol table is sent twice, and the two copies give the same peak 64 grid points apart. A peak found as above is then taken only if the grid point 64 grid points after it is above the threshold too, and the offsets are those of the first copy. A peak without this second copy was the second copy itself, and the search goes on from the next grid point. A search must therefore take its first decision by the first copy's peak, which means that its first grid sample comes at most 1.5 SPS samples after the start of the pilot (symbol 0 of transmitter 1). A search that starts later locks on the start of the next pilot. For example, at SPS = 2 a search whose first sample is 20 samples into a pilot has passed the first copy's peak during its warm-up, rejects the second copy one table later, and locks on the next pilot. The unit bench checks searches that start from 60 samples before to 80 samples into a pilot.

The longest search is one that starts just too late for a pilot's first copy. Counted from the search's first sample, the pilot is then found after (D + 68) SPS samples at P = 34 and (D + 130) SPS samples at P = 66, that is 12 SPS (D + 68) and 12 SPS (D + 130) core cycles (7,776 and 9,264 cycles at SPS = 2, D = 256). The receiver enters acquisition about 15 core cycles after the last byte of the mode packet, and the capture enable then takes up to four ADC clock cycles to reach the ADC domain, so the search's first sample is captured about five samples after that byte. Tracking (state 2) follows the found pilot in the next cycle. State 2 is therefore reached at most 12 SPS (D + 130) + 100 core cycles after the mode packet at P = 66, and 12 SPS (D + 68) + 100 at P = 34, when every pilot's peaks are above the threshold. At SPS = 2, D = 256, P = 66 a mode packet whose last byte arrives 2 to 80 samples into a pilot gives a lock on the start of the next pilot, about 8,300 to 9,300 cycles later.

When the start of either transmitter lies near the middle between two grid points, acquisition can put that transmitter on the grid point after its start. Its first interval then decodes poorly, and the timing loop can need more than four pilot intervals to pull it in, so the bench's long and noisy cases check the chip against the model's decisions from the same start rather than against the sent bits. This is a known weakness of release 1.0.

In tracking, the pilot pass gives for each transmitter the correlation C_t of the interpolated pilot samples (after the run-in) with the pilot reference, and the correlation D_t with the reference's time derivative. The gain estimate is g_t = C_t / E, with E the reference energy, and the timing error is Re{conj(C_t) D_t}, which is proportional to the timing offset because the reference has constant envelope.

The reference energy E and the leakage between the two pilots depend on P, and the timing error is scaled by SPS, so each pilot is estimated with the settings of its own descriptor, also at a rate change. The interpolation over interval k and the parity of the step from pilot k to pilot k+1 use the settings of interval k, which came with pilot k.

Before its gains are used, each pilot passes a lost-pilot test. For each transmitter the estimator takes ``|g_t|`` as max + min/2 of the gain parts and compares it with the same transmitter's ``|g_t|`` at the previous pilot. The pilot is lost when, for either transmitter, ``4 |g_t| <= |g_t,prev|`` or ``4 |g_t,prev| <= |g_t|``, or when ``|g_t|`` is at most a floor of T/8 times the pilot's magnitude sum, brought to the gain scale. A test scaled only by the pilot's own power cannot find a missing pilot, because the gain of noise alone lies close to T/2 times its own power. Its gain does, however, fall to under 1% of the last real one. The floor uses <= so that a zero gain on a zero input is lost. The first pilot after acquisition has no predecessor and meets only the floor, so a noise-only first pilot is usually found at the next pilot, whose gain is then more than four times larger. The test runs inside the estimation and adds no cycles. The estimator raises ``pilot_lost`` with the timing errors, before any gain of the interval that ends at the lost pilot is read, so that interval is never decoded.

The ratio of four and the floor were chosen with ``python3 model/stcpm_model.py lost`` (SPS = 2, D = 256, P = 34, 30 dB, 50 Hz offset, 64 seeds of 8 intervals each, reset threshold). With transmitter 2 started from the nearest grid point and from the grid point beyond it, no real pilot was lost down to transmitter 2 at 14 dB below transmitter 1. There the smallest margin was 1.78 against the floor and 1.82 against the rise. At 17 dB the runs from the grid point beyond lost pilots in 6 of 64, so we state 14 dB as the weakest transmitter 2 that is tracked. The floor scales with T, so a higher threshold raises that level. With both transmitters silent from 4 to 12 symbols before a pilot to 4 to 12 after it, every later pilot was lost at once, with ``4 |g_t| / |g_t,prev|`` at most 0.03 for at least one transmitter. A silent first pilot was found at the next pilot in 8 of 9 runs and by the floor in the other.

The estimate of pilot k carries the phase state that the data before it accumulated, g e^(j pi theta_k / 16). The step theta_(k+1) - theta_k has a known parity, so it lies on a grid of pi/8. The estimator subtracts the predicted channel drift (a first-order average of the last residuals) from the measured step, rounds to that grid, removes the rounded step from the newer gain and keeps the residual. The rounded step also fixes the end state of interval k for the traceback. With P = 34 and Es/N0 = 20 dB per transmitter the step has a deviation of 0.019 rad against a rounding margin of pi/16, so rounding errors are far below 1e-6 per interval. The first step after acquisition has no prediction, so the drift over one interval must stay inside pi/16 by itself. A step rounded to the wrong point is never corrected, because the predictor then learns the drift minus pi/8. We therefore state the residual frequency offset limit with a factor of two in hand, 0.5 / (32 (D + P) T): 259 Hz at SPS = 2, D = 256, P = 34, and 78 Hz at D = 922. The model slipped in three of five runs at 400 Hz with D = 256 and in none at 300 Hz.

For each code block m of interval k the gains are interpolated linearly between pilot k and pilot k+1 at the block's centre, and kappa is recomputed from the interpolated gains. The gains of every pilot are stored in the gain RAM at address {block[6:0], transmitter}, 16-bit I and Q.

Correlator and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator keeps a window of interpolated samples of each transmitter and forms the four outputs z_(t,a) for each symbol with 8-bit taps. It then forms L1, L2 and X for the step and hands them to the ACS array in a double-buffered table, so the next step's tables are built while the array works. At N = 2 it has 40 cycles per step and shares its multipliers over two slots. It drops a pass at once when the receiver leaves tracking.

Survivor memory
~~~~~~~~~~~~~~~

Each step writes 64 decisions of 4 bits, 16 states to each of the four survivor RAMs (state group g in RAM g), at address step mod 256. Every 32 steps, once 64 steps are stored, the traceback starts from the best state, reads back 64 steps and emits the older 32 as one data frame. At the end of an interval it starts from the known end state and emits the remaining steps. A write wins over a traceback read in the same cycle, and the read is retried in the next cycle. The decoded blocks enter a 64-entry queue that reverses their order for the framer.

A traced step takes three cycles, plus one for each read that loses to a write. Each RAM has its own 4-bit candidate register, placed beside the RAM, and the group of the traced state is selected only after these registers.

.. list-table::
   :header-rows: 1

   * - engine state
     - action
   * - ``E_ISSUE``
     - the traced step's address is read in RAM ``trace_state_q[5:4]``, and read again in the next cycle if a decision write took the RAMs
   * - ``E_CAPTURE``
     - the candidate register of the RAM that was read loads field ``trace_state_q[3:0]`` of that RAM's output, and the other three hold
   * - ``E_ADVANCE``
     - the candidate of group ``trace_state_q[5:4]`` is the branch, which gives the queue entry and the predecessor state, and the address steps back by one

The select after the register is there for timing. The RAM's access leaves too little of the cycle for the wire from the RAM column to the traceback, and with the whole select in front of one register, the routed layout of build/t1 missed setup there by 1.466 ns at the slow corner. Now only the field select lies between each RAM and its own register.

A job that arrives while the engine is busy waits in one pending register, and a further arrival would overwrite it. The framer keeps jobs short enough to avoid this, because it sends replies and data frames in turn when both wait. At N = 2 a job then ends within 551 cycles of its load: 1 cycle to load, at most 198 to trace 64 steps (192 plus six reads lost to decision writes), and at most 352 (88 nibble slots) to emit 64 blocks in two frames with a 7-nibble status reply ahead of each. Segment jobs come 32 steps of 40 cycles (1,280 cycles) apart, so a job ends well before the next segment job. Only the last job of an interval can follow a segment job sooner, one step at the earliest, and the job after it comes at least 32 steps later, since an interval has at least 32 steps (D = 64). Both jobs of such a pair therefore end within 1,102 cycles of the first one's arrival, and the next job comes 1,320 cycles after it at the earliest, so at most one job is ever pending and a new one never finds it there. The trellis never steps faster than 64/N + 8 cycles, so the bound holds at every SPS and register setting, but another N needs the sum redone. A simulation check in the traceback stops the bench if a job arrives while another is pending.

Control
~~~~~~~

The host port, the packets, registers and frames are in the interface document. The receiver has three states: off, acquisition and tracking. A mode packet moves it between off and acquisition; a found pilot moves it to tracking; a sample gap, a lost pilot (the test is in Channel estimation) or an overflow moves it back to acquisition with a sticky flag.


Throughput and sizing
---------------------

A step takes 64/N + 8 cycles and covers two symbols. At SPS the samples of one interval arrive in 12 SPS (D + P) core cycles. The pilot pass and estimation of one block take at most Delta = 8 (P - 2) + 240 cycles (four samples of the two transmitters per pilot symbol, two cycles each, and up to 227 cycles of estimation after the last sample); the data pass takes (D/2 + 1)(64/N + 8) cycles. The design rule is that one interval is processed in at most 98% of its cycles:

    (D/2 + 1)(64/N + 8) + Delta <= 0.98 x 12 SPS (D + P)

At N = 2, SPS = 2, P = 34 and D = 922, the longest interval that fits the buffer, the left side is 18,976 cycles and the right side 22,485. A step of 40 cycles is 20 cycles a symbol against 24 at SPS = 2, so every N sustains full rate.

N is set after the first synthesis at N = 4: the value of 2, 4 or 8 whose synthesized cell count (buffers and ties aside) comes nearest 33,000 is kept. At N = 4 the chip synthesized to 132,991 logic cells and at N = 2 to 110,722, so N = 2. Both counts, and why the units came out at two to four times their first estimates, are in ``runs/cell_count.rst``. At N = 2 the trellis capacity is 4 bits per 40 cycles, 11.5 Mbit/s, and the channel rate at SPS = 2 is 9.6 Mbit/s.

Buffer fit
~~~~~~~~~~

Interval k is held whole until pilot k+1 has been estimated. With S, D and P the settings of interval k, and S' and P' those of pilot k+1, the two fit when

    S (D + P) + S' (P' + 2) + ceil(Delta' / 12) + W <= 2048

where Delta' = 8 (P' - 2) + 240 is the pilot pass and estimation of pilot k+1 and W = 6 max(S, S') + 8 is the interpolator and matched-filter span in samples. Within one setting S' = S and P' = P. The parser moves the constant terms to the right, S (D + P) + S' (P' + 2) + 6 max(S, S') <= 2040 - ceil(Delta' / 12), which gives a limit of 1,998 for P' = 34 and 1,977 for P' = 66.

A rate packet is accepted when its settings are in range and fit after themselves. Unless the receiver is off, they must also fit after the settings in use and after the last accepted settings, because either can be the interval held before the boundary where the change applies. A pending change is replaced by the new one unless its boundary comes first (interface, Where requests meet, gives the margin). While the receiver is off the writer is idle and takes a change at once, so the new settings are checked alone. Any other rate packet is rejected with an error reply.

For example, while we track at S = 2, D = 922, P = 34, a packet for 2, 256, 66 needs 2 (922 + 34) + 2 (66 + 2) + 63 + 20 = 2,131 samples and is rejected. With D = 880 in use the sum is 2,047, and the packet is accepted. The parser spends five core cycles on the three checks and gives its verdict on a rate packet seven cycles after it has found the end of the packet.

The shortest interval (D = 64, P = 34) fits up to S = 14 (1,960 against 1,998), so S = 16 is in range but never fits and is always rejected.


Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_smu/u_ram0`` .. ``u_ram3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - survivor decisions, 256 steps, 16 states of 4 bits a word
   * - ``u_cap/u_sbuf0``, ``u_sbuf1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - sample buffer, 2048 samples, circular, two samples of 8-bit I and Q a word, even words in sbuf0
   * - ``u_chest/u_gain``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - pilot gains, 128 blocks per transmitter, address {block[6:0], transmitter}

Every SRAM sits behind ``stcpm_sram``, which ties the BIST port inactive, the bit mask high and A_DLY to 1, and asserts the chip enable only in a cycle with an access. On the sample buffer the writer wins over the reader; a survivor RAM write wins over a traceback read. No SRAM is enabled in off or acquisition once the correlator, the ACS array and the survivor memory have stopped. The sample buffer and the gain fetch access their SRAMs only in tracking, and a gain fetch under way when the receiver leaves tracking is dropped. The survivor RAMs stay busy while the step already in the ACS array and its traceback finish (interface, Output port), which in the bench takes up to 219 core cycles after an ADC stop. A simulation check at the end of ``stcpm_core`` fails the bench on any SRAM enable in that idle state; ``make sram-idle-bad`` shows it failing on a copy of the RTL with every chip enable held high.


Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - pad ``clk``
     - 8.68 ns (func), 40 ns (shift)
     - core, and every flop in shift
   * - ``adc_clk``
     - pad ``adc_clk``
     - 104.16 ns
     - DDR capture, ADC FIFO write side
   * - ``host_clk``
     - pad ``host_clk``
     - 40 ns
     - host capture, host FIFO write side
   * - ``out_clk``
     - generated on port ``out_clk``, clk / 4
     - 34.72 ns
     - forwarded output clock

The three input clocks are asynchronous to each other. Every crossing goes through ``stcpm_sync``, a Gray-pointer FIFO or ``stcpm_rst_sync``. The ADC and host FIFOs are the only data crossings; configuration bits for the ADC domain are quasi-static and pass through synchronizers.

The output registers load only in the core cycle after the one in which the divider drives ``out_clk`` high, which leaves about 26 ns of setup and 8.7 ns of hold against ``out_clk`` at the pin. The constraints state this as a multicycle path from ``clk`` to ``out_clk``, and the testbench asserts in every cycle that the output registers change only in that phase.

Resets
~~~~~~

Each domain has an active-low reset pad, asserted asynchronously and released through ``stcpm_rst_sync`` in its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - what the other domains see
     - minimum length
   * - ``rst_n``
     - the whole core domain: parser, registers, receiver state, every unit, framer, out_clk divider
     - the ADC and host write sides are held in reset too, so both ports drop input
     - 4 core cycles and 3 cycles of each running ``adc_clk`` and ``host_clk`` (0.32 us)
   * - ``adc_rst_n``
     - ADC capture and FIFO write side
     - with the receiver on, the core sees a sample gap and returns to acquisition with its flag set
     - 3 ``adc_clk`` cycles (0.32 us)
   * - ``host_rst_n``
     - host capture and FIFO write side
     - a packet in progress is aborted or carried out, by where the reset falls (interface, Host port)
     - 3 ``host_clk`` cycles (0.12 us)

A FIFO is reset as a whole. Its write side is reset by its own domain's reset or by the core reset, through a synchronizer of the write clock. The read side does not take the neighbour's reset asynchronously, because that would change pointers that running core logic is sampling. The neighbour's raw reset is passed through a two-flop synchronizer into the core domain and acts there as a synchronous clear that blocks reads; the write pointer crosses through three flops, so the clear always acts before a reset pointer arrives. A core-domain watchdog declares a sample gap when no ADC FIFO word arrives for 48 core cycles. It counts from the first word that capture delivers after mode 1, and it is held cleared while the receiver is off, while the clear is asserted and while the ADC side has capture stopped. Words from before the off state therefore never arm it.

An ADC reset or a stopped ``adc_clk`` acts as follows:

.. list-table::
   :header-rows: 1

   * - event
     - in the off state
     - in acquisition or tracking
   * - ``adc_rst_n`` asserted
     - the FIFO is emptied, no flag is set
     - the FIFO is emptied, the sample gap flag is set and the receiver is in acquisition afterwards
   * - ``adc_clk`` stops
     - no flag is set
     - the sample gap flag is set 48 core cycles after the last word, and the receiver is in acquisition afterwards

An ADC that is still in reset or stopped at mode 1 sets no flag. Acquisition then waits for the first word, and the watchdog starts with it.

Clock gating
~~~~~~~~~~~~

Each unit but control sits behind a gate ``stcpm_clkgate`` (around ``sg13g2_slgcp_1``) that is open only while the unit has work; register groups inside units have their own gates below it. Capture and estimation are open in acquisition and tracking, the correlator, ACS array and survivor memory only during a data pass. A gate may close on the receiver state only once its unit holds no work, so capture and estimation get one more edge after the receiver is switched off. That edge ends the writer's and reader's pass, the pilot search, the estimation sequence and the gain fetch, which would otherwise stop with their state held and take it up again in the next acquisition. The flop that holds the edge and the ADC FIFO's read pointer, clear and synchronizers (36 flops in all) run on the ungated core clock. The ADC capture is gated by an enable synchronized into the ADC domain, which is off only in the off state. At least 95% of flops are behind a gate.

A group gate clocks registers that the placer puts together, and sits with them. Where one enable covers registers that lie far apart, they take several gates with that enable, so that no local tree has to cross the die. The correlator's active tables have one gate per table and column (48 gates of 96 flops, all opened by the take), its staging tables one per column and slot part (48 flops each), and its pipeline one per section: filter, projection, L sums, the low and the upper bits of the kappa products, X rows and tokens. A split pays only where the parts lie together and the unit's own tree can reach them cheaply. The ACS array keeps one gate per pipeline stage, per write group and for the read bank, because its registers sit between the tables and the units in no grouping that lies closer, and subgates spread over the array delay its whole upper tree (run record "Clock gates and their gated nets"). The core has 324 gates, and the largest gated net is the ACS read stage (1,580 flops).

The idle state of the requirements is acquisition: the ADC runs, pilots are hunted, the trellis is stopped and no SRAM is enabled (Memories). The idle power run is therefore acquisition with live samples and no pilot. The off state, with capture gated too, is reported separately. At quarter rate the sample-rate logic keeps its full-load power C, so quarter-rate power is about 0.25 + 0.75 (I + C) of full load, with I the idle share; we design for I at 14% or less and report C from the quarter-rate run.

Clock tree
~~~~~~~~~~

The core tree is built on the placed design with clusters of at most 8 sinks, the kit's fanout limit, root buffers every 200 um and no non-default rule. The tree builder balances each gated net on its own, so a branch behind a larger gated net or a deeper gate level arrives later. On the first tree the register arrivals spread over 4.4 ns, from the ungated control flops at 1.7 ns to the branch tables' active set, whose gated net then held 4,608 flops, at 6.2 ns.

We therefore delay the early branches after the tree is built. Every sink that arrives more than 0.2 ns before the latest one needs the difference. Each tree node takes the smallest need among the sinks below it, less what its ancestors already take, and a chain of delay cells goes in ahead of the node. Sinks hung directly on a node whose other branches are later get a chain of their own. Three passes leave a spread of 0.48 ns at the slow corner, for about 830 cells. The price is latency: the registers are clocked about 6 ns after the pad, so the 5% derate costs each path between branches that split near the root up to 0.6 ns, and hold repair has to cover it.

The SRAMs are balanced earlier than the flops. Their read paths start with an access of about 5.5 ns at the slow corner, most of their inputs have time to spare, and a late SRAM clock makes its input paths need hold buffers. Each kind of SRAM aims at 0.2 ns plus an offset before the latest arrival. The offset is half the gap between its input setup slack and its read slack at global route, so that both sides end with the same slack: 1.1 ns for the survivor RAMs and 0.7 ns for the gain RAM. The sample buffers had less than 0.2 ns on both sides, so they stay with the flops (run record "SRAM clock offsets").

The balance can only be as early as the latest branch, so that branch sets the insertion delay. The correlator's local gates (Clock gating) take it from 6.19 to 5.42 ns with the tree alone, and 99% of the registers from 6.04 to 5.19 ns (build/p10 against build/cg3, without balance and repair). The rest of the latency lies above and in the unit gates' own trees: the unit gates take their clock at 1.6 to 2.0 ns and reach their subgates 0.9 to 2.6 ns later.

Where a gated net's registers lie far apart, as in the ACS array's metric store, the builder cannot keep its clusters to 60 um, and a balance chain can end far from its sinks. On the tree of build/p4 such leaf nets carried up to 0.34 pF, and 116 register clock pins of the metric store saw up to 390 ps of slew at the typical corner against 150 ps. After the tree, and again after the balance, the sinks of every leaf net that reach more than 120 um from their driver are cut into groups no wider than 120 um, and each group that reaches past 120 um from the driver gets a buffer of its own at its centre.

Setup is repaired at global route to a margin of 0.3 ns, the gap that build/p10c showed between the global route's parasitics and extraction on its 300 worst endpoints (0.27 ns on average, 0.30 ns median). After routing, the post-route repair runs on extracted parasitics, and its result is kept only if setup at the slow corner and the slew, capacitance and fanout misses end no worse, by an extraction timed one corner and mode a session, and the route is clean (``make eco``). It runs twice, the second round from the first round's extraction, because the nets that a round reroutes time differently once extracted (on build/v1 a scan hop lost 0.3 ns of hold that way).

Ports are timed against their clock's edge at the pad, as the board sees them: the ADC data on both edges of ``adc_clk``, the host port on ``host_clk``, the outputs on the forwarded ``out_clk``, and in shift every input on the falling and every output on the rising edge of ``clk``. The tree's latency then lies inside the chip's own paths. Before the tree is built the clocks are ideal, so a shift input, which the tester changes 16 ns after the falling edge, would reach the registers' rising edge without the 6 ns that the tree will add. Placed timing in shift therefore gives ``clk`` the tree's expected latency, the mean register clock latency in shift after the tree of build/p6 (5.95 ns). From the tree on, clocks are propagated and the estimate is dropped.

Test
~~~~

In ``func`` ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1: the clock muxes ``stcpm_clkmux`` put ``clk`` on the ADC and host domains, the reset synchronizers pass ``rst_n`` straight to every asynchronous reset, and the clock gates are transparent. The mux, the reset bypass and the gates follow ``test_mode`` alone, so with ``test_mode`` at 1 and ``scan_en`` at 0 (capture) the ADC and host domains run on ``clk`` and every clock gate is open as in shift, while every flop loads its functional input. Four chains of equal length (within one flop) run from ``scan_in[3:0]`` to ``scan_out[3:0]``, stitched by placement. No chain ends on a synchronizer's first stage. Chain 0 starts at ``scan_in[0]`` with the falling-edge capture flops ``q_fall[0]`` to ``q_fall[7]`` in bit order, followed by the rest of the ADC domain, the host domain and the core flops. A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain passes to another clock source, because in shift the ADC and host domains get ``clk`` through the test clock muxes and their own trees, which are not balanced against the core tree. Scan inputs change in the low phase of ``clk``, after its falling edge, so every chain shifts in exactly its length. With the tree's latency of about 8 ns to the ADC flops in shift, a scan input changed 2 ns after the pad's falling edge still races the falling edge at ``q_fall[0]``: on build/p6 at global route that hold check missed by 3.5 ns. Global routing therefore puts a delay line of ``sg13g2_dlygate4sd3_1`` cells in front of every endpoint that a port reaches more than 0.5 ns short of hold, one cell at a time until it holds with the margin at both corners. The ADC data inputs of the same flops get one too: scan_en deselects them in shift, but the timer checks them, and in func the extra delay is well inside the ADC budget. ``scan_out`` is gated with ``test_mode`` and stays low in ``func``.


Floorplan
---------

The floorplan follows the data flow from west to east. The core is square and sized so that the standard cells and the seven SRAMs fill 52% of it, the kept-free corner included. The cell area is taken after scan replacement with the tie cells, plus 4% for the buffers that placement adds. The pad ring takes 320 um on each side (seal-ring offset 70 um, bond pad 70 um, pad cell 180 um), and the core starts 43 um further in, which leaves room for the core ring and the wires to the pads. The 16 pads of a side sit at one pitch in the order of the chip's RTL.

The kit's SRAMs are wide (256x64 is 784.48 x 118.78 um, 512x32 is 416.64 x 191.34 um, 256x32 is 416.64 x 118.78 um), so they form two stacks against the core edge. The survivor RAMs make a column on the east edge directly below the kept-free corner: ram0 and ram1, and ram2 and ram3, face a shared 100 um channel with their pin edges, and the two pairs sit back to back 4 um apart, so both channels open west towards the traceback and the ACS array. The sample buffers and the gain RAM stack on the west edge from the south-west corner, next to the capture unit and the estimator: sbuf0 with its pins up, a 60 um channel, sbuf1 with its pins down, and the gain RAM back to back on sbuf1, 4 um above it, with its pins up. The SRAMs' wells reach their outline, and the bit-cell wells of two abutting arrays count as separate nets: on the layout of build/p4, with abutting pairs and rows 1 um from the SRAMs, the wells deck marked 523 NWell spacing faults (NW.b1, 1.8 um) and 84 nBuLay faults (NBL.c 3.2 um, NBL.d 2.2 um) along every abutment and halo, of which the drc check counts the 219 outside the SRAMs' own cells, and the Metal2 deck marked 1,938 spacing faults (M2.b) along the two abutments, inside the SRAMs' cells. The 4 um gap and a row halo of 4 um around every SRAM lie past the widest of these rules. No SRAM is turned by 90 degrees and every one touches the core edge. The channels keep their rows for the SRAMs' registers, ties and buffers, and a soft blockage 60 um wide over each channel mouth keeps the placer from crowding the opening through which the channel's nets leave. The survivor channels are also held to 30% cell density, and an 80 um strip in front of each survivor mouth, 50 um longer than the channel at both ends, to 50%. Without these partial blockages the placer filled the lower channel to 88% near its mouth and packed the ACS array against it, and the global route after the clock tree overflowed there.

The north-east corner is a square of 6% of the core area, its side rounded up to a whole row. It has a hard placement blockage and obstructions on Metal1 to Metal5, and its rows are removed, so only the TopMetal grid passes over it. Signal pads face open core edge, and supply pads take the slots in front of the SRAMs and the corner; with one pad pitch this holds while the core side is at least 1.71 mm.

The core ring on TopMetal1 and TopMetal2 is joined to the pads. Stripes run on TopMetal1 (vertical) and TopMetal2 (horizontal) at 75.6 um, and Metal1 follow-pins feed the rows. Metal5 carries horizontal stripes only over the SRAMs, where they cross the SRAMs' Metal4 supply pins, so Metal5 stays free for signals elsewhere. Signals route on Metal2 to Metal5.

At N = 2 the floorplan gives a core of 2479.68 um and a die of 3206 um (``runs/place_timing.rst``); the architecture's first estimate of 1.7 mm and 2.42 mm assumed about 33,000 cells. Since RTL freeze this outline is an input of the floorplan, because the size rule rounds to whole steps of 30.24 um and a synthesis a few hundred um2 larger would move the core a step. The floorplan stops when the cells and SRAMs no longer fill the frozen core to 52% within 2 points (the netlist of commit 117f894 with the cross-term stage: 52.01%).
