drc-top-5: sign-off's DRC on the top of route-top-5, stopped halfway
=====================================================================

Sign-off's drc check ran alone on the top of run route-top-5 (`signoff run signoff/mapper_top.toml --only drc
--out build/signoff/top_r5_drc -j 4`, commit 6813974's configuration), to judge the grid's split M5 to M8 via
stacks, which carry one cut per M6 and M7 pad since commit 76c7278. The deck runs on a fifth of the die's 3,871
windows of 10 um (775, as in signoff-3). At four jobs it had finished 387 windows after 1 h 25 min, and it was
stopped there to free memory for the partition's detailed route and CI, so the check gave no verdict. A first
attempt with slack, clocks, electrical and IR beside it was stopped earlier, when sign-off's own process held
22.8 GB and the machine had 3 GB left.

The windows that finished were read from their KLayout report databases (`drc/window*.lyrdb`):

.. list-table::
   :header-rows: 1

   * - Rule
     - signoff-3 (route-top-2, 775 windows)
     - route-top-5 (387 windows)
   * - M6.W.2, M6 pads of the M5 to M8 stacks taller than 0.64 um
     - 5,172
     - 0
   * - M7.W.3, M7 pads of the counter banks' stacks
     - 102
     - 0
   * - V6.S.1-2-3, V6 spacing in the grid's arrays
     - 0
     - 0

So the split stacks remove both grid rules that signoff-3 found, in the half of the drawn windows that ran. The
windows also hold 271,135 markers of rules that sign-off counts as stock (V5.M6.AUX.2 and V7.M8.AUX.2 on the
single cuts among them), and a few hundred of other rules (M4.S.2, GCUT.AUX.1, M4.W.5, V1.M2.EN.2, M2.A.1 and
six more, in 2 to 85 windows each). Sign-off filters markers by window before it judges them, and signoff-3
reported none of these rules on route-top-2, so whether they count is left to the next whole run. Not run: the
other 388 windows, and IR on the split stacks.
