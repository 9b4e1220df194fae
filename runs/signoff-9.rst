signoff-9: mapper_top on route-top-7, sign-off's checks but drc and the function checks
=========================================================================================

Sign-off ran on route-top-7 without drc and the function checks (`signoff run signoff/mapper_top.toml --only
parasitics,corners,slack,clocks,electrical,ir,routing,placement,macros,power,sdc,constrained,exceptions,levels -j 4
--out build/signoff/top9`, at commit 444508a, whose pending list still held the top's levels row), once the partition's
own run had ended. Two
earlier attempts beside the partition's run (signoff-8) were stopped by a memory watch when the machine had
under 3 GB left; the first had passed size, structure, grid and lvs (7 of 7 items) on this database.

At landing the run had passed power (4 of 4 items, 1,551 s; each partition counted with its own 161.8 mW) and
macros (11 of 11 items, 3,390 s) and was still running, so it gave no verdict. Its timing reports in the func mode were complete and were
read from its folder (timing/func/SS and timing/func/FF)::

    SS setup   -0.0177   scan_out[221], from u_port3 (its scan_out[53])
    SS setup   -0.0007
    SS hold    -0.0028   u_pm_counters.g_port[1].u_banks/stale[483]
    FF hold    -0.0096   u_pm_counters.g_port[1].u_banks/stale[483], from scan_in[228]
    max_slew.rpt: no violator at SS or FF

These equal the flow's own extraction of route-top-7 (-17.8 ps and -9.1 ps) within 0.5 ps. The shift mode's
reports, clocks, electrical, ir and levels had not been judged when the session's work landed. Not run: drc,
and the bench, coverage, mutants and gatesim checks on this RTL (the function checks passed on it separately,
run route-top-7).
