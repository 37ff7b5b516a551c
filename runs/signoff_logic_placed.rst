Sign-off's logic checks on the placed design
============================================

Sign-off's gate simulation, size, equivalence, RTL, structure and crossing
checks were run on the placed design of 9059082 (seed 1), since they need no
routing::

    PASS  size         2 of 2 items passed, 15 s
            note: the design has 58394 of the 210000 cells planned
    PASS  structure    7 of 7 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  crossings    12 of 12 items passed, 66 s
            note: listed with a reason, and not verified: other/rst_pix_n, other/rst_fab_n
    PASS  gatesim      20 of 20 items passed, 331 s
    PASS  rtl          7 of 7 items passed, 680 s
            note: not a full proof: 7 of 62208 compare points rest on 20000 random cycles
            (u_match.sad[15], u_match.sad[26], u_match.sad[4] and 4 more)

All six pass. The ten testbench runs pass on the synthesized and the placed
netlist from three random starts and from all ones. The RTL check proves all
but seven compare points, the sums of absolute differences in the match unit,
which rest on random cycles, as sign-off allows. The two reset crossings
listed as "other" are taken on their written reasons (the scan-mode bypass of
the pixel reset synchronizer, and the fabric reset released synchronously by
the system).

Not run here: the layout, timing and deck checks, which wait for a routed
database.
