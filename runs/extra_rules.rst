The kit's extra DRC rules
=========================

The whole sign-off runs left the kit's extra DRC rules out by configuration
(``extra_rules = false`` in the decks table), on the grounds that at this
die size they would take several hours on one core, and sign-off's release
run leaves them out for any design of more than 10,000 cells. Neither
revision had been checked against them.

Runs
----

Sign-off's drc check was run alone (``--only drc``, four jobs, an output
folder of its own) from a copy of each revision's configuration that
differed only in ``extra_rules = true``, on the routed GDS of each revision
built from e5c0202.

Sign-off runs the extra rules in six parts beside the main rules' front end,
back end and well parts. On the base, with CI running beside it for the
first 15 minutes, the parts took:

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
   * - main rules, front end
     - 474
   * - main rules, back end
     - 828
   * - main rules, wells
     - 214
   * - extra rules, parts 0 to 5
     - 2,407, 375, 984, 946, 1,065, 602

::

    PASS  drc          3 of 3 items passed, 2718 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL bulbul_hr_extra (not signed off): 1 passed; not run: lock, design, ...

The note that the extra rules were not run, which every earlier run printed,
is gone, and the six parts' reports name 278 rules with no marker.

On the final revision, with the base's whole sign-off run beside it, the
check passed in the same way, with no marker in any part (extra rules' parts
2,356, 362, 1,003, 991, 1,051 and 660 s)::

    PASS  drc          3 of 3 items passed, 2662 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

Change
------

Both configurations now set ``extra_rules = true`` (commit ab8e4e2), so the
whole run takes the extra rules; its drc check grows from about 17 minutes
to about 45. Sign-off's release run still leaves them out for a design of
this size, whatever the configuration says.

Whole runs
----------

``make signoff SIGNOFF_FLAGS=--record`` on the build of e5c0202 (both
revisions' layouts as signed off, ``-j 8``, one revision after the other)
then ran the whole sign-off with the extra rules. On the base::

    PASS  routing      6 of 6 items passed, 717 s
    PASS  lvs          11 of 11 items passed, 863 s
    PASS  drc          3 of 3 items passed, 2818 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PASS bulbul_hr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its record wrote the same 16 figures as the base's run of 3774d64, so
``runs/signoff.csv`` did not change for the base.

On the final revision, after the base::

    PASS  routing      6 of 6 items passed, 1019 s
    PASS  lvs          11 of 11 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 3033 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PASS bulbul_hr_final: 30 passed; not applicable: rebuilt, levels, faults, record

Its record also wrote the figures of e5c0202's run unchanged. The two runs
took 102 minutes together, the drc check being the longest of each (47
and 51 minutes). Density stays unchecked (run record "Fill for the kit's
density rules").
