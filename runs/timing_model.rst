==========================================
Timing models against the flat block
==========================================

``make check-model`` places each Liberty model in a wrapper with the
block's ports and constraints, times it at its corner and compares the
worst setup and hold slack of each port group with the flat routed block's,
within 2 ps or 2% of the flat slack. The models of run full-5, written by
``write_timing_model`` alone, missed that tolerance:

.. code-block:: text

   FAIL model_ss: 10 of 14 rows outside the limit
   FAIL model_ff: 7 of 14 rows outside the limit

Causes
======

Four effects were found by timing the flat block and the model side by side,
port group by port group:

- ``write_timing_model`` sets the derates aside, so the setup and hold
  values at the inputs are nominal, while the flat block's checks hold the
  5% OCV. This made the models' port hold optimistic by up to 59.3 ps
  (``pf_ready``, SS).
- It writes only the longest clock-to-output path of each output, so the
  chip's hold check at an output sees the late arrival.
- The driving cell of the constraints counts into every arc at a pin, and
  the chip's timer adds its own driver again. The clock pins were written
  without a driver, but the data inputs were not, and their loads were
  counted into the pin capacitances.
- Taking the driving cell out of the constraints does not leave the block's
  own pin delay. At SS the flat block's late delay from the ``clk`` driver
  to the clock tree's first buffer is 28.44 ps, while the timer computes
  24.87 ps for the same driver at the model's pin, since it sees the pin
  capacitance but not the resistance of the block's wire.

Fix
===

The model is now written in two sessions a corner. ``flow/timing_model.tcl``
reads the routed block and its SPEF with the ``func`` constraints, every
input delay set to zero against its clock and the uncertainty set to zero,
and takes each input's setup margin (the period less the worst slack) and
hold margin (the negative worst slack) per transition, with the derates on.
It then removes the derates, measures the shortest and longest arrival at
every output, sets the input loads to zero and runs ``write_timing_model``.
``flow/timing_model_pins.tcl`` loads that model alone in a wrapper, with
the constraints' drivers, and computes each driver's delay at the model's
pins. It replaces the check values with the measured margins less the
data driver's delay and plus the clock driver's (derated as in the flat
block), takes the clock driver's nominal delay out of the clock-to-output
and clock tree arcs, and adds a copy of every clock-to-output arc shifted
to the shortest path.

Results
=======

Each figure is the model's worst slack less the flat block's, in ps, for
the models of run full-5 (before) and of run full-6 (after), both checked
against the flat block of run full-6, which was built from the same flow
inputs as run full-5 and made the same six ECO swaps:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - SS before
     - SS after
     - SS limit
     - FF before
     - FF after
     - FF limit
   * - ``west_inputs``
     - setup
     - -12.88 (fail)
     - +0.00
     - 6.63
     - -1.54
     - +0.00
     - 9.03
   * - ``west_inputs``
     - hold
     - +45.98 (fail)
     - +0.00
     - 2.00
     - +24.20 (fail)
     - +0.00
     - 2.00
   * - ``ready_outputs``
     - setup
     - -2.45
     - +0.58
     - 3.98
     - -3.28
     - +0.54
     - 7.45
   * - ``ready_outputs``
     - hold
     - +19.99 (fail)
     - -0.10
     - 5.89
     - +13.77 (fail)
     - -0.13
     - 3.23
   * - ``mshr_occupancy``
     - setup
     - -7.23 (fail)
     - +0.00
     - 3.65
     - -1.06
     - +0.00
     - 6.15
   * - ``mshr_occupancy``
     - hold
     - +49.58 (fail)
     - +0.00
     - 2.02
     - +24.93 (fail)
     - +0.00
     - 2.00
   * - ``pf_ready``
     - setup
     - -11.63 (fail)
     - +0.00
     - 2.00
     - +1.00
     - +0.00
     - 5.68
   * - ``pf_ready``
     - hold
     - +59.32 (fail)
     - +0.00
     - 2.00
     - +28.39 (fail)
     - +0.00
     - 2.00
   * - ``pf_outputs``
     - setup
     - +0.46
     - +1.55
     - 5.41
     - -2.11
     - +2.00
     - 7.56
   * - ``pf_outputs``
     - hold
     - +14.47 (fail)
     - -0.19
     - 2.00
     - +10.63 (fail)
     - -0.18
     - 2.00
   * - ``apb_inputs``
     - setup
     - -7.46
     - +0.00
     - 111.68
     - -2.89
     - +0.00
     - 115.46
   * - ``apb_inputs``
     - hold
     - +32.02 (fail)
     - +0.00
     - 2.00
     - +16.05 (fail)
     - +0.00
     - 2.00
   * - ``apb_outputs``
     - setup
     - -4.38
     - +0.16
     - 116.48
     - -3.08
     - +0.17
     - 117.92
   * - ``apb_outputs``
     - hold
     - +10.29 (fail)
     - -0.15
     - 2.00
     - +6.54 (fail)
     - -0.17
     - 2.00

.. code-block:: text

   PASS model_ss: every port group within 2 ps or 2% of the flat slack
   PASS model_ff: every port group within 2 ps or 2% of the flat slack

The inputs agree to 0.00 ps by construction. The outputs differ by up to
+2.00 ps in setup and -0.19 ps in hold, because the model's output arcs are
tables over load and the wrapper's load lies between their points. The
lumped delay of the clock driver at the model's pin, taken out of the clock
arcs, is 23.69 ps at SS and 11.72 ps at FF, nominal (``make views``).

The check is a release fault of the sign-off configuration
(``model_clock_driver``). ``tests/cases/model_clock_driver.tcl`` writes the
model with ``write_timing_model`` alone from the constraints as they stand,
with the clock ports' driving cell kept. Checked by hand against the flat
block of run full-6, it failed:

.. code-block:: text

   west_inputs     setup    331.55    380.40    48.85    6.63  FAIL
   pf_outputs      hold      80.60    117.09    36.49    2.00  FAIL
   FAIL model_ss: 11 of 14 rows outside the limit


What stays open
===============

The inputs are exact only for the constraints' driving cell (``BUFx2``).
Another driver sees the same pin capacitance but a different drive, so its
delay at the pin differs from the flat block's by the effect of the block's
wire resistance, a few picoseconds for a driver of similar strength. The
reset pins keep the nominal check values of ``write_timing_model``, because
they have no budget in the constraints. Every arc through a macro rests on
the macros' typical-only views and is an estimate.
