Per-port disables by metal change
=================================

Release 1.2 proves the spare cells on one functional change, CONTROL's ``PORT_DISABLE[3:0]``, made in metal
alone on the routed database of all four configurations. The specification's section on the change gives the
logic and the spares that build it; this record keeps the runs that decided how.

The patch
---------

The RTL patch adds the four ``cfg_clk`` flops, their write with strobe 1 and their read-back to ``acn_csr``,
and gates each port's ``enable`` with its disable in ``acn``. The bench patch changes the model's CONTROL
rules and counting, keeps a copy of the disables in the bench that changes at the W handshake edge, checks
UPDATES + MERGES against the requests counted since the last core reset after every test, and adds six
tests, which share the twelve run entries that sign-off allows (``+test=enable,port_edges,port_all`` and so
on).

.. list-table::
   :header-rows: 1

   * - check on the patched RTL (sign-off, ``--only design,bench,coverage,mutants``)
     - result
   * - bench
     - 12 of 12 runs, 3.3 s of simulation
   * - coverage
     - 559 of 559 lines, 161 of 161 branches
   * - mutants
     - 30 of 30 killed, 18 of 20 in control (the two survivors of the frozen RTL)

Only one drawn mutant lands in the new logic. Eight faulty copies of the patched RTL were therefore made by
hand and run on the patched bench: no disables at all, the new value one edge late and one edge early, no
clear by a ``cfg_clk`` reset, a clear by a ``core_clk`` reset, a write with strobe 0, no clear by full-word
writes, and the read-back at the wrong bits. Each failed the test aimed at it. These copies are not kept in
the project, so no check repeats them.

Spares used and nets routed
---------------------------

The script finds every pin by query. At 1.0 GHz the write gate ahead of ENABLE is an AND4 (3 terms besides
``axil_wstrb[0]``), at 1.1 GHz an AND5 (4 terms), and the CONTROL decode is the term that ENABLE's read-back
ANDs with ENABLE in an AO221 at both grades. ENABLE's register reaches seven keep-term gates at 1.0 GHz (an
OR4 in each port and an OA33 in ports 0, 2 and 3) and four OR4 at 1.1 GHz.

.. list-table::
   :header-rows: 1

   * - configuration
     - spares used
     - nets routed
     - nets held
     - router violations
   * - 1.0 GHz base, revision B
     - 50 (29 in the CSR's write island, 3 in its read island, 4 in the statistics island, 14 in the port islands)
     - 82
     - 57,837
     - 0
   * - 1.1 GHz base, revision B
     - 51 (one more AND2 for the fourth write term)
     - 84
     - 57,942
     - 0

The used spares and their places are in ``reports/metal_spares_used.rpt`` of each build folder.

Timing of the new paths
-----------------------

Slack in ps from the ECO's reports, before routing with placement parasitics and after routing with the
layout tool's extraction (sign-off's figures are in the table of runs).

.. list-table::
   :header-rows: 1

   * - paths
     - 1.0 GHz base, placed
     - routed
     - 1.0 GHz revision B, routed
     - 1.1 GHz base, placed
     - routed
     - 1.1 GHz revision B, routed
   * - PORT_DISABLE to the ports, setup SS
     - +205.6
     - +256.7
     - +237.1
     - +63.7
     - +159.6
     - +157.9
   * - same, hold FF
     - +88.7
     - +73.7
     - +74.3
     - +124.2
     - +115.4
     - +115.7
   * - writes into PORT_DISABLE, setup SS
     - +491.8
     - +460.6
     - +463.6
     - +428.1
     - +387.5
     - +401.2
   * - same, hold FF
     - +20.7
     - +22.5
     - +20.4
     - +22.9
     - +25.9
     - +28.8
   * - read-back into ``axil_rdata``, setup SS
     - +482.2
     - +461.8
     - +462.2
     - +369.3
     - +369.1
     - +367.6
   * - same, hold FF
     - +48.2
     - +51.5
     - +50.6
     - +73.1
     - +74.6
     - +74.9

Before routing the disable nets have placement parasitics only, which at 1.1 GHz read 96 ps worse than the
routed wires. The worst setup path of each whole
design is unchanged by the change (+21.8 ps at 1.0 GHz, +58.4 ps at 1.1 GHz in the layout tool's own
report), and no hold repair was needed.

Masks
-----

The change reaches every signal layer from M1 to M7 and the cuts between them. Compared shape by shape with
its start, each changed DEF has new shapes on every layer up to M7, and 16 to 20 shapes of M6 and 2 to 6 of
M7 are gone at 1.0 GHz. Nothing of the block lies above M7. The frozen check proves the change metal-only by
its base layers, so no layer is named as unchanged.

What failed
-----------

- **An OR on a sibling pin.** The first version left the ~ENABLE nets alone and put the disable on another
  pin of the keep term's OR group, the reserved bits' partial OR. M6 and M7 then stayed exactly as they were
  (0 shapes gone or new), but the new OR2 sat in the path from the request pins: ``req3_data[47]`` to
  ``u_port_3.entry0_q[42]`` kept 6.7 ps of setup at 1.0 GHz, against 21.8 ps before, and revision B's
  520 ps inputs would have failed. The disable therefore joins the early ~ENABLE input.
- **Keeping the wires of the ~ENABLE nets.** Leaving their wires in place while the other touched nets were
  routed did not help: the router routes a touched net again whole, and 16 shapes of M6 and 5 of M7 went as
  before.
- **Control-band spares.** With the CSR's two islands alone, the ninth NOR2 was missing. The CSR's logic now
  also takes spares from the statistics island beside it.
- **Revision B's database** already holds the double-spacing rule of its own route step, so the script
  creates the rule only where it is missing.
- **Equivalence against the RTL.** The checker's proof of the changed layout's netlist against the patched RTL
  found no relation between the registers in 600 s, nor in a second run of 2,400 s (it stopped at 1,716 s),
  whether its hints came from the patched RTL's synthesis or the base's. Sign-off's own check passed the same
  netlist against the patched synthesis in 70 s. The proof now goes in two steps, the patched RTL against its
  synthesis and that synthesis against the layout, each of which passes in minutes.

Sign-off
--------

The 1.1 GHz base's change was signed off in a full run (``signoff run signoff/acn_1100_metal.toml
--record``): SIGNOFF PASS, 29 checks passed, with setup +65.0 ps at SS, hold +8.2 ps at FF (+14.8 ps at TT),
drops of 1.99% (VDD) and 2.26% (VSS), the twelve bench runs on the RTL and on its netlists, and a frozen check
that counts 0 cells added, removed, resized or moved and 84 nets routed again.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS acn_1100_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other three changed configurations were first judged in runs of some checks alone (frozen, equivalence,
gate simulation, LVS, slack, electrical, routing and power), which all passed. Each then had a full run with
``--record`` at commit 273dfdb, three side by side, on the layouts of that commit:

.. code-block:: text

   SIGNOFF PASS acn_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acn_1100_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - configuration
     - setup, SS
     - hold, SS, TT, FF
     - drop, VDD and VSS
     - cells changed, nets routed again
     - run time
   * - ``acn_metal``
     - +32.8 ps
     - +22.0, +12.8, +9.6 ps
     - 1.71%, 1.84%
     - 0, 82
     - 109 minutes
   * - ``acn_eco_metal``
     - +19.4 ps
     - +21.8, +12.8, +9.7 ps
     - 1.71%, 1.84%
     - 0, 82
     - 111 minutes
   * - ``acn_1100_eco_metal``
     - +21.5 ps
     - +25.9, +14.8, +8.2 ps
     - 1.99%, 2.26%
     - 0, 84
     - 92 minutes

The record check has nothing to compare in a run that writes the record, so it shows as not applicable in
these three. Frozen, equivalence, the twelve runs of the patched bench on the RTL and on the netlists (24 of
24), DRC, IR drop and the mutants passed on each. The mutant survivors are the two control survivors of the
bases (the flush drop during the walk and bit 26 of the HITS counter).

Release bars
------------

``signoff run --release`` then ran in clean checkouts inside the project's folder, so that the lock was
compared, on the build of commit 273dfdb: release 1.0's base, its revision B and the 1.1 GHz base in a
checkout of 273dfdb, and the metal changes of release 1.0's base and of the 1.1 GHz revision B in a checkout
of 0f89485, which adds the three records above. The layouts of both checkouts are one build folder, copied from the one that the full
runs read and brought up to date by make, which rebuilt nothing but release 1.0's base GDS (the same layout
with new time stamps). Every input that the full runs read, but the GDS files, has the same content there.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 328 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acn_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 270 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acn_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 270 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acn_1100_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each gave the figures of its full run again (setup +32.8, +19.1, +65.5, +32.8 and +21.5 ps at SS, hold +8.4,
+8.4, +8.2, +9.6 and +8.2 ps at FF) in 81 to 103 minutes. The sign-off command refuses ``--record`` together with
``--release``, so the three metal changes were recorded in full runs of their own first.

The other three ran with the release bars on a build of commit 9099de0, which changes only documents and
records after 273dfdb. The build folder was empty, and the flow made every layout again, with the committed
pictures and feed-point files byte for byte as they were. The three ran in a clean checkout of 9099de0
inside the project's folder, started 25 minutes apart:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 184 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acn_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 209 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acn_1100_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 182 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acn_1100_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

They gave the figures of their full runs again (setup +19.4, +21.5 and +65.0 ps at SS, hold +9.7, +8.2
and +8.2 ps at FF) in 57 to 81 minutes, and each held at most 9.6 GB. With these, all eight configurations of
release 1.2 have passed with the release bars.

On the same build, after the runs, the own checks ran again on all eight layouts (``make own-checks
own-checks-bad equiv-final``, ``own-checks-revb own-checks-revb-bad`` and the two metal changes' own checks,
for each grade): every check passed, every check's bad input was refused, and the five equivalence proofs of
each grade ended EQUIVALENT. The views of both grades' base and revision B were written again, and release
1.0's passed the port timing check (largest gap 1.2 ps at SS and 0.4 ps at FF).
