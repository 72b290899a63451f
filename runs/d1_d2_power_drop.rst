Runs D1 and D2: power and static drop on the corrected limits
=============================================================

The locked limits up to release 1.1 gave ``macro_mw`` 0.0 for ``fakeregfile_64x64`` and
``fakeram7_64x28``. The command adds that figure to each instance of the macro, and it takes only
figures above zero there, so every ``power`` and ``ir`` run since R4 stopped with::

  power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

That refusal came from the limits, not from a fault of the command, and the ``tool:`` reason that
the four ``power`` and ``ir`` rows of ``signoff/pending`` gave for it was wrong. The limits now have
no entry for those two macros, whose own views already draw more than the specification's estimate,
and keep 0.2 mW for each 256x64. They were copied again into the repository. ``signoff validate``
passes on both configurations and ``signoff lock`` gives LOCK PASS.

D1 and D2 are ``signoff run CONFIG --only power,ir -j 4``, each with its own output folder, run side
by side in a clone at commit 1775ca7 with the new limits, in the build folder of runs R8, E8 and F2.
D1 is the base revision on R8's final database and D2 the merge-rule revision on E8's. They took 14.5
and 15.4 minutes (``power`` 479 and 523 s, ``ir`` 865 and 916 s), and each used at most 2.0 GB.

Results
-------

Both revisions pass both checks (``PASS power 4 of 4``, ``PASS ir 2 of 2``). The verdict of each run
is SIGNOFF PARTIAL, since only these two checks ran.

================================  ================  ================
Figure (TT, workload run)         D1, base          D2, merge rule
================================  ================  ================
``power_mw``                      84.95             84.96
Internal / switching / leakage    70.37 / 8.22 /    70.37 / 8.23 /
                                  2.75              2.75
Clock / sequential /              8.39 / 4.73 /     8.40 / 4.73 /
combinational                     7.19              7.19
Macros (views and 0.2 mW on each  64.63             64.63
256x64)
Standard cells                    20.31             20.32
Pins annotated                    100% of 239,807   100%
Drop on ``VDD``                   9.49 mV (1.356%)  9.49 mV (1.356%)
Drop on ``VSS``                   9.83 mV (1.404%)  9.83 mV (1.404%)
================================  ================  ================

The power of each macro from ``power/instances.tsv`` (the view alone, before the 0.2 mW that the
analysis adds to each 256x64) against the specification's estimate:

===========================  =====  ================  ===========
Macro                        Count  Own view (mW)     Estimate
===========================  =====  ================  ===========
``fakeram_256x64`` banks     16     2.827 to 2.830    3 mW each
``fakeram_256x64`` records   2      2.819             3 mW each
``fakeregfile_64x64``        2      3.659, 3.660      1.5 mW each
``fakeram7_64x28``           1      2.819             1 mW
===========================  =====  ================  ===========

The macros draw 64.6 mW in the analysis where the specification's estimates total 58 mW, because the
beam lists and the codebook draw 5.5 mW more from their views than estimated. The merge-rule
revision adds 0.01 mW.

Where the drop lies
-------------------

The worst drop of both rails is at the codebook macro's supply pin (``u_codebook.u_ram`` at 77.35,
212.6 um), where the analysis feeds the macro's 2.8 mW in at one point. The mean over all pins is
0.17% on ``VDD`` and 0.22% on ``VSS``. The maps below come from ``scripts/drop_map.py`` on each run's
``ir/NET.voltage.csv``: the worst drop in each 2 um bin, in ten colour bands of 0.2% from dark blue
(none) to dark red (2%), with a cross on the worst pin. Macros show white with their one pin. The
worst standard-cell pins drop 0.90% on ``VDD`` (44, 178 um, where the first bank channel meets the
north region) and 1.01% on ``VSS`` (35, 134 um, in the same channel). ``VSS`` drops most over the west
third of the block (0.47 to 0.50% on average), which lies west of the first column of ``VSS`` bumps.

.. image:: images/d1_drop_vdd.png
   :alt: VDD drop of run D1

.. image:: images/d1_drop_vss.png
   :alt: VSS drop of run D1

D2's maps (``images/d2_drop_vdd.png`` and ``images/d2_drop_vss.png``) have the same worst pins and
figures, since the merge-rule revision keeps the grid and changes the power by 0.01 mW.

The stand-in beside the command
-------------------------------

The project's stand-in (``scripts/ir_explore`` on R8's final database, with R8's
``power/instances.tsv`` and 0.2 mW added to each 256x64, 84.9 mW in all) gave 1.35% on ``VDD`` and
1.41% on ``VSS`` with each bump's feed points modelled as squares of the strap width (1.92 um), and
1.59% and 1.70% with 0.2 um squares. The command's figures, 1.356% and 1.404%, agree with the
strap-wide model within 0.01 point, with the worst drop at the same macro. Its point sources on the M9
straps therefore behave like the strap-wide squares. The 0.2 um squares crowd each point's current
into a small contact, which adds 0.2 to 0.3 point and moved the worst ``VSS`` pin to the south-west
corner. Both rails are within the 2% limit under every model, so the grid was not changed.

What was not done
-----------------

- Current density: the command does not judge it, and ASAP7's technology LEF has no limits. The
  segment currents of ``ir/NET.current.csv`` were not analysed further.
- The figures rest on typical-only SRAM views and the limits' 0.2 mW for each 256x64, so they are
  estimates.
- Neither run is a full sign-off run. The next ``make signoff`` runs both checks with all the others.
