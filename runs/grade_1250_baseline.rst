1,250 MHz grade: flat timing of the release layouts at 800 ps
==============================================================

The list of what the grade must close: flat timing of the release 1.0 layouts (commit ``6701e6d``) with the grade's constraints (clk 800 ps, the first split of ``port_budgets_1250``), before any layout of the grade.

Run
---

* Inputs: the flat netlists and parasitics of the release run of ``6701e6d`` (``build/flat/netlist``, SHA-256 ``3568146d`` lpm_pipe.v, ``54555c4b`` lpm_pipe.spef, ``28586aca`` lpm_top.v, ``db50b05b`` lpm_top.spef).
* Scripts of commit ``246f7a3``: ``scripts/flat_timing.tcl`` with ``constraints/lpm_top.sdc`` and ``constraints/lpm_pipe.sdc``, ``plan/bus_routes.tsv`` and ``plan/path_classes.tsv``.
* Command, one session for each of func and shift at SS and FF, four at once: ``LPM_GRADE=1250 FLAT_PLAN_CLASSES=plan/path_classes.tsv FLAT_MODE=<mode> FLAT_CORNER=<corner> FLAT_TOP=1 FLAT_SDC=constraints/lpm_top.sdc FLAT_PIPE_SDC=constraints/lpm_pipe.sdc`` with the netlists above, ``sta -no_splash -exit scripts/flat_timing.tcl``.
* Verdicts: func SS FAIL, shift SS FAIL (port groups ``update`` 610.4 ps against 540 ps and ``flags`` 678.6 ps against 650 ps), func FF PASS, shift FF PASS.
* Shift runs at the 10 ns scan clock in both grades; its slacks are those of release 1.0 and are left out below.
* Each SS setup slack is the release figure less 88.8 ps on the same path.

Classes (flat timing's own)
----------------------------

========== ========= ======== ======== ========
class      SS setup  SS hold  FF setup FF hold
========== ========= ======== ======== ========
top            -21.2     26.1    273.4      4.8
into           -30.3    166.3    266.5     75.9
out_of         -23.3     50.5    267.0     16.9
inside         -56.8     27.1    312.6      5.6
mem_pipe       -70.1     83.7    193.7     14.7
mem_top        -50.0     89.2    208.3     11.2
ports          -12.0     26.5    144.9      4.2
========== ========= ======== ======== ========

Plan classes (``plan/path_classes.tsv``)
-----------------------------------------

================== ========= ======== ======== ========
class              SS setup  SS hold  FF setup FF hold
================== ========= ======== ======== ========
pipe_l1_read           -56.6    183.9    209.4    177.7
pipe_l2_read           -58.3    181.2    204.6    182.2
pipe_l3_read           -70.1    212.0    193.7    202.7
pipe_root              -56.8     42.9    342.8     10.6
pipe_mem_in            114.4     83.7    396.9     14.7
update_engine          -21.2     46.7    364.6     10.5
flags                  -23.3     90.1    267.0     37.1
counters                18.9     39.9    388.3      7.8
req_ports              -12.0     52.7    144.9      4.2
rsp_ports               18.8    122.5    176.2     49.9
rt_read                -50.0    219.7    208.3    202.2
ahb                    294.4     26.5    743.9      6.9
================== ========= ======== ======== ========

Bus hops
--------

========== =============== ========= ======== ======== ========
bus        hop             SS setup  SS hold  FF setup FF hold
========== =============== ========= ======== ======== ========
requests   ports-W             -12.0     52.7    144.9      4.2
requests   W-pipe0             138.1     82.4    393.0     33.0
requests   W-S1                 23.3    224.3    390.2    105.1
requests   S1-pipe1            254.9    104.5    503.2     36.0
requests   S1-S2                31.3    288.3    389.3    132.3
requests   S2-pipe2            242.8     91.0    490.5     33.0
requests   S2-S3               104.6    300.8    401.1    153.0
requests   S3-pipe3            270.6     80.8    517.0     32.0
update     engine-pipe0        222.4    166.3    500.9     75.9
update     engine-pipe1         -4.7    295.0    266.5    164.8
update     engine-RT01         109.5     68.9    399.4     27.5
update     engine-S2            -1.8    317.6    273.4    161.5
update     S2-pipe2            196.5    202.7    474.9    102.6
update     S2-pipe3            -30.3    345.5    280.9    203.2
update     S2-RT23              72.7     93.9    365.3     51.3
indices    pipe0-RT0           491.7     50.5    624.8     16.9
indices    pipe1-RT1           495.6     78.6    626.4     32.6
indices    pipe2-RT2           440.9     75.7    593.7     25.1
indices    pipe3-RT3           441.6     85.0    576.1     39.5
indices    pipe0-counters      495.8     90.1    628.7     37.1
indices    pipe1-counters      153.5    314.8    430.4    162.5
indices    pipe2-counters       54.2    368.2    378.3    196.5
indices    pipe3-counters      -23.3    461.7    267.0    263.5
responses  RT0-S1               28.1     80.7    388.0     27.7
responses  S1-S2               113.7    240.3    432.2    107.8
responses  RT1-S2               97.7     61.7    418.2     11.9
responses  S2-S3               102.5    233.5    405.0    106.8
responses  RT2-S3               33.0     76.8    395.5     30.0
responses  S3-E                 80.0    289.5    406.4    144.4
responses  RT3-E               182.5    136.2    473.6     50.5
responses  E-ports              18.8    122.5    176.2     49.9
========== =============== ========= ======== ======== ========

Partition port groups at 800 ps (func SS)
-----------------------------------------

======== ========= ============== ======================
group    slack ps  outside ps     budget (first split)
======== ========= ============== ======================
lookup       196.0 430.1 (pipe0)  540
update       -30.3 610.4 (pipe3)  540
reset        130.9 403.8 (pipe2)  520
scan_in       17.1 549.3 (pipe0)  580
index        472.7 165.4 (pipe3)  382.5
flags        -23.3 678.6 (pipe3)  650
scan_out     163.8 409.2 (pipe2)  590
======== ========= ============== ======================

Items to close (every class or hop under 88.8 ps of slack at 888.8 ps)
-----------------------------------------------------------------------

* Partition memory reads: L3 -70.1 ps, L2 -58.3 ps, L1 -56.6 ps at SS, each into its level's ``correct_uncorrectable``.
* Partition root decode: -56.8 ps (``root_node`` into ``u_root.correct_uncorrectable``).
* Result-table reads at the top: -50.0 ps (``u_rt0.u_ram_high`` into ``u_rt0.table_corrected``); not in the plan's table of paths.
* Update hops: ``S2-pipe3`` -30.3 ps, ``engine-pipe1`` -4.7 ps, ``engine-S2`` -1.8 ps; ``S2-RT23`` +72.7 ps.
* Flags into ``u_counters``: ``pipe3-counters`` -23.3 ps, ``pipe2-counters`` +54.2 ps.
* Update engine: ``u_update.step`` into ``u_update.check_bits`` -21.2 ps.
* Request ports: ``req0_valid`` into ``u_req_west.control_out`` -12.0 ps.
* Thin but met: responses ``E-ports`` +18.8 ps, ``RT0-S1`` +28.1 ps, ``RT2-S3`` +33.0 ps; requests ``W-S1`` +23.3 ps, ``S1-S2`` +31.3 ps; counters +18.9 ps; port group ``scan_in`` +17.1 ps.
* FF hold is the release's: +4.2 ps at the request ports, +5.6 ps inside the partition.
