eco_timing_r1: the ECO's timing read beside sign-off's
=======================================================

signoff_r5 found the ECO's sessions reading hold at FF 8.2 ps worse than sign-off on the same database. We
read signoff_r6's final 960 MHz database with sign-off's own parasitics (``parasitics/SS.spef`` and
``FF.spef`` of its run) in an OpenROAD session set up as the ECO sets one up, and set the twenty worst setup
endpoints at SS and hold endpoints at SS and FF of both readings side by side
(``scripts/eco_timing_compare.tcl``, ``make eco_timing_compare``). Sign-off's figures come from its own
table of the functional mode (``timing/func/SS/sta.tsv`` and ``FF/sta.tsv``). The script fails where any
endpoint differs by more than 1 ps.

Cause
-----

The constraints count the port budgets from the register nearest the mean clock arrival, and they choose that
register as they are read (Edisto-RFE specification, Clock tree). Until signoff_r5 the ECO read them before
the parasitics, so the choice was made on unextracted clock wires and the port paths were offset by a fixed
amount. The ECO now reads the parasitics, then the constraints, then the parasitics again
(``read_signoff_timing`` in eco/common.tcl), in every round and in the swaps.

Results
-------

.. list-table::
   :header-rows: 1

   * - session
     - corners loaded
     - largest difference
     - worst in the session
     - worst at sign-off
   * - constraints first, as the rounds read until signoff_r5
     - FF
     - 8.86 ps (port paths)
     - hold -5.89 ps
     - hold +2.97 ps
   * - parasitics first, one corner
     - SS
     - 0.00 ps
     - setup +5.37 ps, hold +10.14 ps
     - setup +5.37 ps, hold +10.13 ps
   * - parasitics first, one corner
     - FF
     - 0.00 ps
     - hold +2.97 ps
     - hold +2.97 ps
   * - parasitics first, both corners
     - SS and FF
     - 1.77 ps
     - setup +7.15 ps, hold +10.86 ps SS, +3.34 ps FF
     - setup +5.37 ps, hold +10.13 ps SS, +2.97 ps FF

The same comparison on the 1.0 GHz database of eco1g0_r1, against its own sign-off at 1.0 ns
(``CORE_PERIOD=1000``), one corner a session: setup +4.30 ps and hold +10.69 ps at SS, hold +1.22 ps at FF,
each equal to sign-off's (largest difference 0.00 ps; ``eco1g0_compare_signoff_slow.tsv`` and
``eco1g0_compare_signoff_fast.tsv``).

The first row is the check seen to fail: "this session reads 8.86 ps away from sign-off", exit status 2.
With one corner loaded a session reads as sign-off does. With both loaded, one reference register serves
both corners where sign-off chooses one for each, and the session reads 1.77 ps better than sign-off for
setup at SS, 0.73 ps for hold at SS and 0.37 ps for hold at FF, always on the optimistic side in these
tables. The setup offset shows on register paths inside the block too (``win_data[178]`` from the lock
counts), which the reference register does not explain; its cause was not traced.

The tables are in runs/eco_timing_r1/, written by the script: ``eco_compare_signoff_slow.tsv``,
``eco_compare_signoff_fast.tsv``, ``eco_compare_signoff_slow_fast.tsv`` and
``eco_compare_sdc_first_fast.tsv``. The first lines of the FF table::

   corner  check  endpoint                                  session  signoff  difference
   fast    hold   u_fill.slot_rows_q[21][120]$_DFFE_PP_/SI  2.97     2.97     +0.00
   fast    hold   u_fill.beat_data_q[121]$_DFFE_PP_/D       3.31     3.31     +0.00
   fast    hold   u_fill.beat_data_q[170]$_DFFE_PP_/D       4.74     4.74     +0.00
   fast    hold   u_fill.beat_data_q[194]$_DFFE_PP_/D       4.77     4.77     +0.00

What follows for the rounds
---------------------------

The rounds repair with both corners loaded, since each repair must see setup at SS and hold at FF together.
Their setup margin (5 ps) and, for a round of threshold swaps alone, their hold margin of 1 ps
(ECO_SWAP_HOLD_MARGIN) cover the two-corner reading. Each round is judged by sign-off, one corner at a time,
and by ``make eco1g0-timing`` in one session a corner. The comparison covers the functional mode only.
