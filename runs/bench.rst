Bench records
=============

Idle SRAM check
---------------

The requirements ask for no SRAM enable in idle, the state in which the chip hunts for pilots with the trellis stopped. The bench had no check of it. A first simulation check at the end of ``stcpm_core``, on the receiver state alone (off or acquisition), failed 8 of the 12 runs of ``make bench``:

.. code-block:: text

   fail run/test=workload: %Error: stcpm_core.sv:464: Assertion failed in stcpm_tb.dut.u_core: SRAM enabled in rx_state 1: sbuf0 0 sbuf1 0 gain 1 survivor 0000
   fail run/test=adcstop: %Error: stcpm_core.sv:464: Assertion failed in stcpm_tb.dut.u_core: SRAM enabled in rx_state 1: sbuf0 0 sbuf1 0 gain 0 survivor 1111

Traced with the state changes printed: in the workload, quarter, freq, noisy, weak, loop and long runs the data pass was still running when the closing mode packet took the receiver to acquisition, and the gain RAM served one more read in the next core cycle; in the adcstop run the ADC stop took the receiver to acquisition while the survivor memory was still writing and tracing back, for 219 core cycles. Both are a pass finishing, not idle. The check now also requires the correlator, the ACS array and the survivor memory to have stopped (their gate enables low), and all 12 runs pass with it (``make bench``, build/signoff_bench; ``make function`` gave the same coverage pass and mutant figures as before, build/signoff_function).

Its bad-input run, ``make sram-idle-bad``, builds the bench on a copy of the RTL whose SRAM wrapper holds every chip enable high (reads and writes unchanged) and runs ``+test=idle``, which must fail on the check and on nothing else (build/sram_idle_bad, 9 minutes, most of it in Verilator):

.. code-block:: text

   [22000] %Error: stcpm_core.sv:469: Assertion failed in stcpm_tb.dut.u_core: SRAM enabled in idle (rx_state 0)

Stay in test mode
-----------------

No run set ``test_mode``, so the test clock muxes, the reset synchronizers' bypass and every branch that only an open clock gate reaches went unchecked. The idle run now ends with a stay in test mode (``test_mode`` 1, ``scan_en`` 0), entered and left while ``rst_n`` is low, because the pin is static. ``host_clk`` stands still for the whole stay, so the register reads and the write there are answered only if ``clk`` runs the host domain. ``adc_clk`` stops once capture has run for 2 us in acquisition, and the receiver must stay in acquisition with no sample gap for 20 us, because ``clk`` keeps the ADC domain going. Back in func, a stretched ``adc_clk`` low phase must give the gap flag again. In test mode the bench drives the host port and the ADC data 1 ns after the edges of ``clk`` and does not check ``scan_out``, which carries the chains' last flops on the netlist.

We saw the check fail on two copies of the RTL, each built with the bench and run with ``+test=idle`` (build/dev):

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - result
   * - host test clock mux held at ``host_clk``
     - ``BENCH FAIL: no reply from the output port (at 399154.1 ns)``
   * - ADC test clock mux held at ``adc_clk``
     - ``BENCH FAIL: status reads 0001, expected 0000 (at 407582.4 ns)``
   * - unchanged
     - ``BENCH PASS`` at 423 us, 44 us later than before

With it, ``make function`` (build/signoff_function, commit 06df753) passes all 12 runs in 17.5 s of RTL simulation against 15.6 s, and coverage rises from 98.852% to 98.893% of lines and from 97.230% to 98.481% of branches. The mutant figures are in the Mutants record. The stay has not been run on the netlists, since the gate-level simulation needs a synthesized netlist that this worktree has not built.

Rate packet that replaces a pending one
---------------------------------------

The interface document (section Where requests meet) says that a second rate packet sent before the pilot boundary replaces the pending one. No run sent one, and the branch of the rate request register that holds a request while the capture unit is busy was never reached. The errors run now ends with that case while it tracks the workload: a quarter into the data of an interval it sends a rate packet for D = 128, checks that the state reads tracking with the change pending (0x0012), and sends one for the settings in use (SPS 2, D 256, P 34). After the next pilot boundary the state must read 0x0002 and D 256, and the next two intervals must decode exactly.

The present RTL fails it (``make function`` on commit 840ad54, out folder build/signoff_replace):

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 161 s
           fail run/test=errors: BENCH FAIL: state 0012 after the pilot boundary, the replacing rate packet was not applied (at 395673.5 ns)
   ERROR coverage     1 of 2 items passed, 159 s
   ERROR mutants      0 of 1 items passed, 236 s
           error run: with no mutant on, run test=errors of stcpm_tb does not pass on the RTL as Yosys reads it

In a scratch run that sent the settings in use twice and printed the state every half interval, the state read 0x0012 for four intervals after the second packet while decoding went on with the old settings. The cause lies in the rate request register of ``ctl_regs``. It holds ``rate_valid_q`` while the capture unit reports ``rate_busy``, and the capture writer restarts its pending change in every cycle in which the request is high, which keeps ``rate_busy`` set. A request that arrives while an earlier change waits for the pilot boundary therefore never ends. The change is never applied, the capture unit's clock gate stays open, and only a core reset clears it.

A copy of the RTL that clears ``rate_valid_q`` in the cycle after the request whatever ``rate_busy`` says (``end else begin rate_valid_q <= 1'b0; end``) passes the errors run (445 us) and the idle run. The writer latches the new settings from the request in that cycle and restarts its fit arithmetic, so the pulse is enough. The change is the RTL owner's, and the bench keeps the check.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=errors``
   * - present
     - fails at 395.7 us, change pending after the boundary
   * - request cleared after one cycle
     - passes at 445 us

Until the RTL changes, the errors run is a listed miss, and the coverage and mutant checks cannot run, since both need every run to pass first. Their figures above come from commit 06df753, the bench just before this check.

Faults found at the chip ports
------------------------------

Seven faults were seen at the pads on the RTL of commit 2c5cdbd (design review R56 to R62). Each got a bench test first, on a worktree at 2c5cdbd, where it fails, and then the fix. The tests sit in existing runs, since the bench already has the twelve runs that the sign-off command allows. With every fix merged (commit e24c30b), ``make bench`` passes all 12 runs, and the runs take 44 s in all against 41 s before.

.. list-table::
   :header-rows: 1

   * - fault
     - run and task
     - failure on 2c5cdbd
   * - R56, odd SPS accepted
     - ``idle``, ``check_rate_parity``
     - ``rate packet with odd SPS 3, D 128, P 34 was accepted``
   * - R57, zero input taken as a pilot
     - ``idle``, ``check_zero_input``
     - ``state 0002 on a zero input`` (seen with the odd-SPS check left out, since that one fails first)
   * - R57, missing pilot kept
     - ``adcstop``, ``check_silent_pilots`` (case ``silent``, D = 256)
     - ``decoded interval at nibble 1280 has 19 of 128 blocks wrong``
   * - R58, P = 66 search begun inside a pilot
     - ``noisy``, ``check_pilot_halves`` (case ``pilot66``)
     - ``0 intervals decoded correctly, waited for 2``
   * - R59, two rate changes that overflow
     - ``long``
     - ``rate 2/256/66 accepted while an interval of D 922, P 34 is held``
   * - R60, gap flag after mode 0 and mode 1
     - ``idle``, five off and on rounds
     - ``status 0001 after 1645 core cycles off with the ADC running``
   * - R60, gain fetch frozen by mode 0
     - ``adcstop``, ``check_off_in_gain_fetch`` (case ``short``)
     - the design's own check, ``SRAM enabled in idle (rx_state 1)``, at the middle of three shots
   * - R61, cut packet carried out
     - ``errors``, cuts in four successive host cycles
     - ``host reset in slot 4 of a read that runs on: cut packet 12 answered with register 03 = 0002``
   * - R62, request flood
     - ``errors``, a read of 0x10 every four host cycles for three intervals (case ``short``)
     - ``decoded interval at nibble 1184 has 31 of 32 blocks wrong``, after ``request flood: 222 replies, 0 overflow replies, 0 intervals decoded meanwhile``

We found no effect at the pads of the stale FIFO words after an ADC reset in the off state (R60): acquisition, the writer and the reader all count words on the read side, so the stale words only come before the live stream. The capture unit's bench covers them instead: six off states of 200 to 4,200 core cycles with a 400 ns ADC reset in every second one, after each of which no gap and a first sample taken after mode 1 are expected; it fails on 2c5cdbd and passes now. The control unit's bench got the odd-SPS and pair-fit rejections, the host-reset cut at the reported slot and 40 back-to-back requests while three data frames wait; the estimation unit's bench a zero-input search, seven P = 66 searches and the new lost-pilot cases. Each of these fails on 2c5cdbd.

Weak points of these tests:

- The gain-fetch test places its mode packets by exact counts, 1,351 core cycles from the first sample of an interval to the first fetch of its data pass and 22 cycles from the checksum byte's capture to the mode change. On 2c5cdbd only one of eleven delays around the fetch fired. A later change that moves either count by more than a cycle would make all three shots miss, and the test would then pass without covering the fault.
- The missing-pilot fault shows only at D = 256 and not on every seed (3 in 12 at D = 256, none of 40 at D = 64), so the ``silent`` case uses one window on a seed where 2c5cdbd fails. The fix declares every noise-only pilot lost in the model's ``lost`` run (55 of 55), which is the wider check.
- The ``long`` run tests the pair rule with D = 922 in use from the start, not reached by a rate change, and the accepted case (D = 880) is checked only in the control unit's bench.
- The flood test's replies run with the bench's own pacing (a new request while fewer than eight request bytes are unanswered).

The landing-check rehearsal on a clean clone of commit fb6eb1c, with every test above, passed coverage and caught 27 of 30 mutants over all modules and 18 of 20 in control logic (1,064 s), as ``make function`` had on commit 7757ee8 with the tests of R59 to R62 only. The survivors are the survivor memory's redundant busy term, the capture flag ``pair_valid`` without reset, the capture unit's gate held open by ``rx_enable | rate_valid`` stuck at 1 (the unit then runs in the off state with no effect at the pads, a power-only change), the correlator's gain request with ``fetch_block < step_total`` stuck at 1, and the parser's overflow cut with its arming condition inverted, which needs a host FIFO overflow while a cut packet is still ahead of the read pointer, a case no run makes yet.

We looked for tests for the two control survivors. The correlator's extra gain request (``fetch_block < step_total`` stuck at 1) asks for one block past the interval's last step, after that pass's last use of a gain and while the estimator is idle, and its fetch ends before the next pass starts, so by our reading of the RTL it has no effect at the pads, only two more gain RAM reads per interval; this was not shown in simulation. The inverted arming condition of the overflow cut changes only the command byte that a whole-dropped packet's overflow reply names, and only when the parser reaches that cut within about three core cycles after a later packet overflows on the host side, which would show as an overflow reply naming that later packet ahead of older replies. A burst of 160 three-byte packets with unknown commands, each with its own command byte, after the request burst of the ``errors`` run gave the same replies with and without the mutant (136 answered, 16 overflow replies), so the window was not reached and the test was not kept; the survivor stays open for a test that sweeps the stall and packet timing.

Pilot length change while tracking
----------------------------------

No run changed P alone while tracking, and the estimator of commit 1d2b8c3 took the pilot length at the end of the pilot pass, when the sample reader had already moved on to the descriptor of the data interval. The first pilot with a new P was therefore scaled, cross-corrected and tested as a pilot of the old length. Its gain came out about twice as large at a change from 34 to 66, and the two intervals beside it decoded badly. Commit 1768ae0 latches the settings when the pass takes its first sample.

The new case ``pilots`` (``model/gen_vectors.py pilots``, seed 87) runs five intervals at SPS 2, D 256, P 34 and three at P 66 from sample 2968, at 60 and 30 LSB, 30 dB and 50 Hz. The bench acquires, tracks and sends the rate packet for P 66 half an interval before that pilot, with SPS and D unchanged. The packet must get no reply, the state must read 0x0012 and then 0x0002 with P 66 after the boundary. The interval that the first P = 66 pilot closes (which the model leaves unchecked) and the interval that it opens may each have 6% of their blocks plus 3 wrong (10 of 128), and every later interval must match the transmitted nibbles exactly, the second one with P 66 within 3.5 intervals of the boundary. The run prints the wrong blocks of each interval and ``FIGURE pilot_change_closed_errors`` and ``FIGURE pilot_change_opened_errors``.

The sign-off command allows twelve runs, and a thirteenth fails its design check (``fail bench/runs: 13 runs (at most 12)``). The test therefore follows the rate changes in the ``rates`` run, from the off state, and ``+test=pilots`` runs it alone.

.. list-table::
   :header-rows: 1

   * - RTL
     - closed interval
     - opened interval
     - ``+test=pilots`` and ``+test=rates``
   * - commit 1d2b8c3
     - 21 of 128
     - 9 of 128
     - ``BENCH FAIL: decoded interval at nibble 512 has 21 of 128 blocks wrong, 10 allowed``
   * - commit 1768ae0
     - 0 of 128
     - 0 of 128
     - ``BENCH PASS``

The counts on 1d2b8c3 come from a scratch copy of the bench that allowed every block to differ in the two intervals. On 1d2b8c3 the other eleven runs pass. ``make bench`` passes all 12 runs on 1768ae0 with the test. The ``pilots`` run alone takes 2.6 to 3.0 s, and the ``rates`` run grows from 3.9 to 4.4 s to 6.6 to 7.7 s, each measured three times on a shared machine.

Weak points of this test:

- On this seed only the closed interval is over its bound on 1d2b8c3. The opened one, with 9 wrong blocks, stays under it.
- Only a change from 34 to 66 is run. A change from 66 to 34, which halves the gain, is not.
- Coverage and mutants have not been run with the test.

Settings of the interval that a pilot closes
--------------------------------------------

The sample reader flags index 0 of a pilot pass for both transmitters, transmitter 1 first. On commit 41025e6 the estimator's pass start was taken from that flag alone, so it came twice in every pilot pass, two core cycles apart. The first pulse moved the kept settings to the new pilot's descriptor, and the second formed the interval length, the step parity and the pilot half of the closing interval from them. At a change of D or P the interval that ends at the first pilot with the new settings was therefore interpolated and rounded with that pilot's settings. Commit 43dd888 starts the pass on transmitter 1's first sample alone.

The estimator's unit bench had not seen this, because its pilot vectors flag index 0 for transmitter 1 only and hold the descriptor fixed within a run. A new section after its runs drives five pilot passes the way the reader does: the pilot's own descriptor at the pass start, index 0 flagged for both transmitters, and the closed interval's descriptor once four samples are taken, as at the data pass start. The descriptors are (P, D) = (34, 256), (34, 254), (34, 258), (66, 256) and (34, 256), so D changes with its bit 1 and P changes both ways. From the second pass on it checks ``interval_len`` = P + D, ``pilot_half`` = P/2 and the step parity of the closed interval against the previous pilot's settings, and ``long_pilot`` against the pilot's own P. ``make unit-chest`` prints one line per pass.

.. list-table::
   :header-rows: 1

   * - pass
     - closes (P, D)
     - 41025e6: length, half, parity
     - expected
   * - 1
     - (34, 256)
     - 288, 17, 0
     - 290, 17, 1
   * - 2
     - (34, 254)
     - 292, 17, 0
     - 288, 17, 0
   * - 3
     - (34, 258)
     - 322, 33, 1
     - 292, 17, 0
   * - 4
     - (66, 256)
     - 290, 17, 1
     - 322, 33, 1

On 41025e6 (its RTL in a scratch folder with the new bench, less the new port line) the bench fails with 8 errors, all in the new section. On 43dd888 it passes, ``make unit-chest-bad`` still fails on its latency bound, and ``make unit`` passes all 10 runs. The ``long_pilot`` check does not fail on that fault, since the second pulse still saw the pilot's own descriptor. The switch of the descriptor comes at one fixed point of the pass, and the vectors must keep transmitter 1's sample first.

Sample gap in acquisition
-------------------------

On commit 41025e6 a sample gap in acquisition (an ADC reset, or the watchdog) kept the receiver in acquisition without stopping the pilot search, so a peak, its countdown and the sample line from before the gap carried over it. The search counts positions in samples read, and such a peak placed the stream after the gap late by the samples lost. The receiver then tracked and sent every interval complete with chance-level blocks and no flag but the gap flag. Commit 43dd888 stops the search for one cycle at every gap or overflow event while it acquires.

The ``resets`` run now ends with three tries on the workload case. Each sends mode 0 and mode 1, starts the feed at sample 0 and pulls ``adc_rst_n`` low for 320 ns (three ``adc_clk`` cycles) at the start of transmitter 1's pilot 0 or 62 or 70 samples into it, around the search's peak and its confirmation four grid points later. The feed goes on, so the samples of the gap are lost. State 1 must read back after the reset, tracking must follow within 2.5 intervals, two intervals must then decode exactly within five, and the status must hold the gap flag alone.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=resets``
   * - commit 41025e6
     - ``BENCH FAIL: decoded interval of 128 blocks matches no transmitted interval (best 30 errors at 128)`` on the first try; the tries at 62 and 70 run alone fail too (111 or 112 of 128 blocks wrong, and tracking 1 us after the reset)
   * - commit 43dd888 with only the restart removed
     - fails the same way
   * - commit 43dd888
     - ``BENCH PASS``: each try tracks from samples 747 to 756 (pilot 1) and has two exact intervals by sample 2989

The bench passes all 12 runs on commit 42b9257 in a landing-check rehearsal on a clean clone (build/signoff_function there), with 51 s of runs in all beside a global route; the three tries add about 4 s to the ``resets`` run. The tries are fixed, not random, and a reset in tracking near a pilot is covered only by the earlier random reset of the same run.
