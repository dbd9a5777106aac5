=====================================================
r18: trials of the release 1.3 metal-only change
=====================================================

1. Cause
========

Release 1.3 makes two functional changes (an unknown beat keeps a held
TRI0, and bit 62 of the tile marker flags an empty tile) in metal alone on
the routed database of release 1.2. Run r18 is the series of trials of the
gate patch on that database, from main at fa5daf5 to 96b79c5, each the
layout stage ``flow/metal_eco.tcl`` at 8 threads on the final database of
release 1.2 (DEF sha256 9b4c6484...), judged on the layout tool's own
extraction, followed by one partial sign-off run and the review.

2. Cones
========

A first comparison of the release 1.2 final netlist with the patched RTL
could not pair the registers: the checker ran out of its 900 s with 8,076
points listed as different and 13,972 undecided, and named only the first
true difference (``quad_data[62]``). Comparing the two synthesized
netlists instead, where registers keep their RTL names, took 3 minutes and
gave exactly the cones of the change.

::

    diagnosis: points that differ, with registers paired by name or behaviour (1): u_tri_in.tri0_held_q$_DFFE_PP_:data
    diagnosis: suspect: u_tri_in._1399_ (AO32x1_ASAP7_75t_R) net u_tri_in._0608_, should be the golden's u_tri_in._0729_
    diagnosis: registers without partner (none found): golden u_quad_out.tile_empty_q$_SDFFE_PP1P_
    diagnosis: 2 points rest on registers without partner and were not compared in full

3. Trials
=========

The trials below differ only in the nets that the C1 logic taps. The C2
logic and the spares chosen for it are the same in all of them.

.. list-table:: Trials of run r18
   :header-rows: 1

   * - Trial
     - C1 taps
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Result
   * - base
     - none
     - 15.0
     - 7.5
     - release 1.2, own extraction
   * - 1
     - both inputs of ``keep`` (its OR2) and every type bit in both
       polarities
     - -17.2
     - 7.5
     - the path that pops the input register failed
   * - 2
     - ``keep`` itself, every type bit in both polarities
     - 5.5
     - 7.5
     - under the 10 ps reserve
   * - 3
     - ``keep`` itself, type bits 0 and 1 at their flops, bit 2 at its
       inverter, once each
     - 14.2
     - 7.5
     - kept
   * - 4
     - as trial 3, with the changed register inputs reported
     - 14.2
     - 7.5
     - same layout

The failing path of trial 1 runs from ``u_tri_in.main_q[186]`` through the
decode of the head beat, ``setup_take`` and the pop to the input register's
enables. One spare input 7 to 16 um away loads each x1 driver by about
2.4 fF, which slowed the flop's output from 66.9 to 82.5 ps and its
inverter from 28.4 to 51.6 ps, and the tap of ``keep``'s input from
``u_tri_in._1383_`` put 16 um of wire on the pop path itself.

::

    trial 1: u_tri_in.main_q[186] -> u_tri_in.main_q[44]   -17.2 ps
      u_tri_in.main_q[186]/QN  3.9 fF  82.5 ps    (base 1.5 fF  66.9 ps)
      u_tri_in._1005_/Y        5.0 fF  51.6 ps    (base 2.5 fF  28.4 ps)
      u_tri_in._1383_/Y        6.2 fF  34.4 ps    (base 2.8 fF  20.5 ps)
    trial 3: worst setup 14.2 ps at u_tri_in.main_q[44], from u_tri_setup.busy_q[1]

4. Partial sign-off and review
==============================

On the layout of trial 3, ``signoff run signoff/milos_rast_eco.toml`` with
every check but the bench, coverage, mutants, gate simulation, faults and
record (out folder ``build/signoff/eco_trial1``) passed every check it ran:
frozen (6 items), equivalence with the patched synthesis, the RTL check,
structure with no new entry, routing, DRC on 40 windows, LVS, slack in
both modes at every corner, power and drop. The bench of the patched copy
passed all 12 runs (rate 100%, latency 16).

The review of the change on this layout found no functional fault and
gave R39 to R41 (design review, section 6): ``make signoff`` did not reach
the change, nothing checked the port groups' 5 ps in the views, and a
missing patch was skipped. All three were fixed in 96b79c5, before the
record run r19.

5. Not run
==========

The trials were not run through the views or the project's own checks,
which run r19 covers.
