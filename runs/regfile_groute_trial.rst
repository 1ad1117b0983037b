.. ==========================================================================
.. regfile_groute_trial.rst  Global-route trial of the partition floorplan
.. ==========================================================================

==================================================
Run record: global-route trial of the partition
==================================================

1. Purpose
==========

About 2,000 macro signals per row, with the outer-edge signals above them,
must cross from the macro rows into the logic band, mostly on M5. The
floorplan is therefore judged by a global route of the placed partition
before its outline is fixed (review finding R9). The trial is
``make groute-regfile``, which routes the placed database globally and
reports overflow, congestion and timing on the global routes without repair.

2. Trials
=========

Each trial changed one cause seen in the congestion map of the one before.
The first showed overflow at the mouths of the pin channels, where the
placer had filled the channels with logic and the M6 straps took tracks that
the escape wires needed. The density allowed in the channels and the M6
strap pitch were changed in turn.

=====================  ==============  =====================
Channel density        M6 strap pitch  Overflowed gcell edges
=====================  ==============  =====================
30%                    10.8 um         231
60%                    10.8 um         3,044
30%                    21.6 um         154
15%                    21.6 um         7 (kept)
5%                     21.6 um         12
=====================  ==============  =====================

3. Result
=========

The kept floorplan leaves 7 overflowed edges, all on M4 at the mouth of the
west pin channel, with 60.3% of the routing resources used.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              296010        202300           68.34%             1 /  0 /  7
   M6              548822        389241           70.92%             0 /  0 /  0
   Total          2201444       1327999           60.32%             1 /  0 /  7
   wns max -94.3
   tns max -835.9

.. image:: pictures/regfile_groute_trial.png
   :width: 600

The router named its tightest area at (38.8, 30.8) to (41.0, 33.1) um, at
152% of what detailed routing can fill, with 70.9% of the die above 100%.

The worst path on global routes runs from ``u_wb_queue.entry_valid[0]``
through 12 gates to ``wd_in[94]`` of ``u_bank1.u_ram_low``. Its last gate, a
NAND2x1, drives a 62 fF detour wire. This is a wiring detour that repair
after global routing will buffer, not a long RTL path.

4. Open
=======

The 7 overflowed edges and the 71% of the die above detailed-routing
capacity are the main risk for routing. The 21.6 um M6 strap pitch has not
yet been checked against the partition's 1% share of the IR-drop limit.
