Register points of the rtl check
================================

The rtl check of build/p10c (netlist of commit 7408028, sign-off run build/signoff_p10c_b) left 25 registers whose next state it could not match to the RTL, and one RTL register with no partner in the netlist:

.. code-block:: text

   fail registers: 25 of 23342 registers' next states differ from the RTL: u_core.u_acs.g_unit[1].u_unit.next_pi[16], u_core.u_chest.u_acq.sum1_im[10], ...
   note: 1 registers of the RTL have no partner: u_core.u_chest.u_acq.turn1[0][1]

   differs registers u_core.u_acs.g_unit[1].u_unit.next_pi[16]
   unmatched registers u_core.u_chest.u_acq.sum1_im[1]      (and bits 2 to 12)
   unmatched registers u_core.u_chest.u_acq.sum1_re[1]      (and bits 2 to 12)

The check read ``acs_unit.sv`` as it stands today and ``chest_acq.sv`` as it stood at commit 7408028 (the file hashes in the run's report), so these points are not a layout older than its RTL. The other lines of the check's point list are undecided registers of restructured arithmetic, which rest on its random runs and are not traced here.

Cause
-----

Both groups come from one behaviour of synthesis. ``opt_dff`` replaces a flop whose input is a constant, and which has no reset, by that constant. It does so under ``keep``, which we set in synthesis only to stop ``opt_merge`` from folding equal registers. A small test module with a ``keep`` flop on a constant input shows it removed in ``synth -run fine:``. The RTL held two such flops whose constant is 1.

``next_pi`` is ``[15:0][1:0]``, so bit 16 is the transmitter-2 pi bit of branch 8, ``b2 ^ carry2[8]``. ``carry2[uv]`` is bit 3 of the 4-bit sum of the column, the next parity and ``offset(2, uv)``. For branch 8 (u = +1, v = -3) the offset is -9, which is 7 in four bits, so the carry is set whenever column plus parity is at least 1. Unit 1's column is ``dest_column | 1``, so its ``carry2[8]`` is 1 for every input. Synthesis drops the flop, and the netlist of build/p10 drives ``next_pi[16]`` through an ``sg13g2_inv_1`` from ``read_pi[16]``. The RTL still holds ``carry2[8]`` as a register, and from any start in which it holds 0 the RTL's next state is ``read_pi[16]`` itself, so the two differ. Branch 10 of unit 1 is fixed at 0 the same way. Unit 0 has no fixed carry. At N = 4 and 8 the higher units have more (unit 7 has 14 of 16).

``turn1[0]`` holds the quarter-turn index of bank 0 against reference samples 56 to 63 of transmitter 1. All eight have a negative I part, so bit 1 is 1 in every group, and synthesis drops the flop. That is the register that the check lists without a partner. Bits 1 to 12 of both transmitter-1 sums depend on it through the negations of ``turn_re`` and ``turn_im``, so the check cannot pair those 24 registers. Bit 0 does not depend on it (the lowest bit of -y is that of y), which is why ``sum1_re[0]`` and ``sum1_im[0]`` passed. ``turn1[1][1]`` and ``turn2[0][1]`` are fixed at 0.

A comparison of the RTL's register bits, as the check reads them, with the flops of the synthesized netlist finds 63 RTL bits without a flop on commit 1ec105c. Two are the constant 1 bits above, and nine more hold 0: ``carry2[10]`` of unit 1, ``turn1[1][1]``, ``turn2[0][1]``, bit 1 of both squares of the pilot search (a square is never 2 modulo 4), ``u_corr.magnitude[10]``, ``u_est.gain_magnitude[12]``, and two ``negate`` flops of the branch-metric unit (positions 1 and 3), whose reset and all four cases give 0. The rest are top bits that nothing reads (``position2`` to ``position4``, the transmitter-2 history positions, ``history_best_position`` and ``acq_start2`` above bit 11, ``u_est.product_high[20]``) and copies of a sign bit (``leak_re`` and ``leak_im`` above bit 9, ``ted_error1``, ``ted_error2`` and ``u_loop.error_held`` above bit 12). Synthesis trims both kinds. None of the bits that hold 0 gave a point, which fits the check's reading of a signal that nothing drives as 0. Only the two bits that hold 1 did.

Fix
---

Commit 12ce21d makes each register bit that holds one value for every input a constant in the RTL, chosen by a constant function at elaboration, so the RTL and the netlist have the same registers.

* ``acs_unit``: ``carry2_fixed`` tests the carry of each branch over every column the unit can see and both parities. A fixed carry is assigned as a constant, and the others keep their flop in stage 1.
* ``chest_acq``: ``turn_fixed`` tests each bit of each bank's quarter-turn index over the eight groups. A fixed bit is a constant, and the others keep their flop on the line's clock. ``turn1`` and ``turn2`` are now packed (``[BANKS-1:0][1:0]``), because the bits of one element now have different drivers, so their flops are named ``turn1[2b + i]`` (``turn1[0][0]`` is now ``turn1[0]``, ``turn1[7][1]`` is ``turn1[15]``).

The function does not change. A constant bit equals what its flop held after its first clock, and nothing reads it before then. The ACS unit's second stage takes a state's carries from the first stage's clock of the same state, and the pilot search clears its sums at the take, which also loads the signs. The bits that hold 0 are left as they are, because they give the check no point and removing them changes no cell of the netlist.

Results
-------

Synthesis with the flow's settings (``make synth``) of the RTL before and after, in build/synth_1ec105c and build/synth_12ce21d. RTL bits are counted in a ``read_slang`` elaboration with the check's passes.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 1ec105c
     - commit 12ce21d
   * - RTL register bits
     - 23,462
     - 23,457
   * - flops in the netlist
     - 23,399
     - 23,399
   * - RTL bits without a flop
     - 63
     - 58
   * - of these, held at 1
     - 2
     - 0
   * - logic cells
     - 97,694
     - 97,403

The flop names of the two netlists differ only in the renamed ``turn1`` and ``turn2`` bits, 29 flops on each side. ``carry2[8]`` and ``carry2[10]`` of unit 1 and the three turn bits are no longer RTL registers, and every other turn and carry bit has its own flop. Unit 1's ``next_pi[16]`` still takes ``read_pi[16]`` through an inverter, which is now also the RTL's function (``b2 ^ 1``). For ``acs_unit`` at ``UNIT`` 0 and 1, a Yosys equivalence proof (``equiv_make``, ``equiv_simple``, ``equiv_induct``) between the check's reading of the RTL and the synthesized module proves all 1,744 points of unit 1 and all 1,738 of unit 0. The same proof passes on the old RTL, because ``equiv_make`` pairs the dropped register with the constant wire of its name, so it does not reproduce the check's point. The proof on ``chest_acq`` did not finish within 20 minutes (its adder trees and square), so that module rests on the register comparison and the benches.

The chip bench (``signoff run --only lock,design,bench``, build/signoff_bench) passes all 12 runs, and every run prints the same lines as on main. The unit benches of the ACS array at N = 2, 4 and 8 and of channel estimation pass, and estimation still takes at most 211 cycles after the last pilot sample (``make unit-chest``).

The rtl check itself was not run, because it needs a routed layout of the new netlist, and the gate-level bench was not run on the new netlist either.
