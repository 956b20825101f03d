.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

=====================
Jacobsite-DIR runs
=====================

Each run that produced a figure of the documents, or decided something, is
listed in the following table. Slack is at SS with ideal clocks, 27 ps setup
uncertainty and 5% derates, in the flow's merged mode. "Cells" counts the
level's own placed cells (partitions and SRAMs excluded). A record of each
run that decided something is in this folder.

======  ==========  =========  =================  ========  ===========  =========  ========  =====  ==============  =============================================
Run     Commit      Level      Stage reached      WNS (ps)  TNS (ns)     Hold (ps)  Overflow  DRC    Cells, area     Note
======  ==========  =========  =================  ========  ===========  =========  ========  =====  ==============  =============================================
S1      ab62b68     jdir_bank  synthesis          -153.8    -14.97       --         --        --     61,154          registers 10,855, before any repair
S2      981b87a     jdir_top   synthesis          -52.2     --           --         --        --     65,044          RTL path fixes, record ``top-rtl-timing.rst``
P1      fd136fd     jdir_bank  detailed place     +41.6     0            +18.4      --        --     68,777, 61.1%   outline 244.08 x 117.72 um, ``bank-floorplan.rst``
P2      fd136fd     jdir_top   detailed place     -40.2     -12.02       +34.3      --        --     86,673          die 496.80 x 336.42 um, ``top-floorplan.rst``
B1      fd136fd     both       RTL testbench      --        --           --         --        --     --              9 of 11 runs pass, ``bench-first.rst``
C1      86ee876     both       early sign-off     --        --           --         --        --     --              sdc, constrained, exceptions pass at both levels
======  ==========  =========  =================  ========  ===========  =========  ========  =====  ==============  =============================================

Runs P1, P2 and B1 are one run of ``make ci`` in a clean clone of the
commit given. Its figures equal those of the working build of the same
commit, since the flow is repeatable at a fixed thread count (8). Overflow
and DRC counts wait for global and detailed routing, which no run has
reached yet.
