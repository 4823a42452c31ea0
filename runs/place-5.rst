Placement of the revised RTL
============================

The miss engine and the command processor changed twice after
``synth-first``. ``place-5`` places the third synthesis, which has 43,621
cells and 9,663 registers (synthesis's own count), on the same die.

Scan chain check
----------------

``place-4`` and the first try of ``place-5`` failed the chain check on one
chain each::

    check_floorplan: chains: chain 6: 165 flops to nothing: FAIL
    check_floorplan: chains: chain 0: 393 flops to nothing: FAIL

The chains were whole. Timing repair had put the next scan input behind
more than six inverters (``rebuffer`` cells) and behind a CKINVDCx16
clock-type inverter, where the tracer did not follow. It now follows
buffers, inverters, HB delay cells and CKINV cells up to 16 deep, and all
eight chains trace to their ``scan_out`` port (1,207 or 1,208 flops each).

Timing
------

At the slow corner with ``scan_en`` held at 0 the worst setup slack is
+92.2 ps and no endpoint fails. Hold reads +24.7 ps with ideal clocks.
The cell area is 7,565 um2 (48,622 cells with scan and repair buffers) and
the utilization 55.3%.

=============================  =========  ===========  ======
Start and end unit             Endpoints  Worst (ps)   Levels
=============================  =========  ===========  ======
Register file counters         3          +92.2        26-28
Bank 0 ECC to counters         2          +98.9        26-27
``out_ready`` to egress        15         +111.4       7-9
Bank 2 key to miss entries     2          +120.0       18-19
Miss entry waiters             2          +135.4       18-19
Egress drops to counters       1          +140.5       30
``in_valid`` to ingress        2          +141.3       16-17
Bank 0 macro read to ECC       1          +142.9       7
=============================  =========  ===========  ======

The 32-bit event counters of the register file are the deepest logic (26
to 30 levels) and now the worst paths, ahead of the ECC syndrome after a
macro read, which led in ``place-2``. No RTL stage needs a fix for
placement timing.
