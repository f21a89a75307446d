.. ====================================================================
.. README.rst
.. Table of the engine's runs
.. ====================================================================

==============
Runs of Record
==============

Each run that decided something has a record in this folder, named by
its number. The following table gives the stage each run reached and its
main figures. Setup is at the slow corner (``SS``) and hold at the fast
corner (``FF``), both with 5% OCV and the specification's uncertainty.
Figures up to routing are the flow's own, and those of sign-off runs are
the sign-off command's. A dash marks a figure that the run does not give.
The releases, their results and the known weaknesses in full are kept in
the Release History (``release-history.rst``).

====  =================================  ================  =========  ========  =========  =============  =====  =====================
Run   Subject                            Stage reached     WNS (ps)   TNS (ps)  Hold (ps)  Overflow       DRC    Area or cells
====  =================================  ================  =========  ========  =========  =============  =====  =====================
001   Tile synthesis, partition trials   synthesis         +5 (est)   0         \-         \-             \-     17,169 cells at 16
002   Top synthesis                      synthesis         +6 (est)   0         \-         \-             \-     21,144 cells
003   Kit update derivation              derivation        \-         \-        \-         \-             \-     128 banned masters
004   Tile at 16 partitions              placement         +77.9      0         -10.1      0              \-     54.7% utilization
005   Top floorplan and placement        placement         +39.1      0         +4.9       377 (derated)  \-     32,259 cells
006   Tile at 24 partitions              placement         +91.5      0         -9.7       0              \-     53.4% at the start
007   Tile clock tree and routing        final layout      +28.6      0         +6.2       0              0      30,039 cells, 60%
008   Top clock tree and routing         final layout      +14.8      0         +8.0       422 (derated)  0      36,618 cells, 74%
009   Own checks on Runs 007 and 008     checks            +27.6      \-        +6.2       \-             \-     40 chains shifted
010   Tile sign-off                      sign-off          +45.5      0         +6.0       \-             0      30,043 cells, 59.5%
011   Top sign-off, first whole run      sign-off          +15.3      0         +6.6       \-             1,550  35,624 cells, 74.3%
012   Tile sign-off, passing run         sign-off          +34.3      0         +6.5       \-             0      30,142 cells, 60.2%
013   Top sign-off and own checks        sign-off          +15.9      0         +8.1       \-             0      36,618 cells
014   Tile kit update ECO                ECO sign-off      +16.2      0         +9.1       \-             0      31,542 cells, 0 banned
015   Top kit update ECO                 ECO sign-off      +15.6      0         +5.7       \-             0      36,988 cells, 0 banned
016   Top clock at the tile boundary     partial sign-off  +13.8      0         +6.0       \-             \-     35,139 cells
017   Top power grid                     partial sign-off  +16.8      0         +3.3       \-             \-     259.3 mW, VSS 1.76%
018   Flat timing port references        checks            +41.3      \-        +6.6       \-             \-     0 violations
019   Clean make signoff, all four       sign-off          +15.1      0         +3.3       \-             0      37,085 and 37,464 cells
020   Cause of the hold buffers          reports           \-         \-        \-         \-             \-     6,061 of 6,066 cross leaves
021   Hold buffer recovery               final layout      +29.2      0         +8.5       \-             \-     23,917 and 33,461 cells
022   Clean make signoff, release 1.1    sign-off          +7.6       0         +5.6       \-             0      224,797 engine cells
023   Cause of the tile's setup loss     slack reports     +19.2      0         +5.6       \-             \-     input328 sized down
024   Functional ECO of both levels      partial sign-off  \-         \-        \-         \-             0      +83/-32 and +49/-15 cells
025   Clean make signoff, release 1.2    sign-off          +7.6       0         +5.6       \-             0      six configurations PASS
026   Reference netlist and clock slew   reports           \-         \-        \-         \-             \-     21,106 cells, byte-equal
027   Spare cells of both levels         partial sign-off  +8.1       0         +10.3      \-             0      42 and 36 clusters
028   Metal-only ECO of the top          ECO stage         +29.3      0         \-         \-             \-     4 spares, 13 nets
029   Clean make signoff, release 1.3    sign-off          +8.1       0         +7.2       \-             0      nine configurations PASS
030   What-if of release 1.3 at 833 ps   reports           -61.3      -26977.8  +7.2       \-             \-     957 flat endpoints miss
031   Layout of the 1.2 GHz grade        partial sign-off  +0.7       0         +1.0       \-             0      14 top trials, tile PASS
032   Clean make signoff, release 1.4    sign-off          +0.7       0         +1.0       \-             0      eleven configurations PASS
033   Grade's boundary limit, probes     sign-off          +0.7       0         +1.0       \-             0      five configurations PASS
====  =================================  ================  =========  ========  =========  =============  =====  =====================

Overflow marked "derated" counts wires against the router's capacity
after its stock 25% derate. In both such runs the detailed router closed
with no violation. Run 009's slack is the flat register-to-register
timing across the hierarchy with both levels' extracted parasitics.
Runs 010 to 015, 019, 022, 025, 027, 029, 032 and 033 give the sign-off command's figures, from the whole runs
on the layouts of Runs 007 and 008 and their later passes. Runs 020,
023 and 026 measured released layouts and changed nothing. Run 027's
figures are the tile spare base's, and Run 028's slack is the worst
through the rewired pins in the stage's own timing. Run 021's slack
is that of the top's partial sign-off runs (slack, electrical,
equivalence) on its kept layout. Run 030's figures are the flat what-if
of release 1.3's hand-off at 833 ps, and Run 031's those of the 1.2 GHz
top's last trial (slack, clocks, electrical). Run 032's figures are the
1.2 GHz top's, and so are Run 033's.
Run 008's figures are those of its last pass, on the tile
of 06:04, and Run 011 judged its earlier pass on the tile of 05:04. Its
DRC count is the one rule outside the stock classes, all inside the
tiles.
