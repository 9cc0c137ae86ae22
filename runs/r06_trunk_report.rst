r06: trunk arrival at the regional clock gates
==============================================

``make trunk-report`` inside run r06's ``make signoff`` (commit ad19ada),
on the streamed database ``eco.odb`` with its own extraction, one OpenROAD
session a corner. The window is 18.1 ps at SS and 14.8 ps at FF against
30 ps.

::

    core_clk trunk at SS (slow corner, late arrivals, derates of the SDC)
    database   eco.odb
    parasitics eco.spef

    region     gate clock pin                    SS ps
    decode_a   u_gate_decode_a/u_icg/CLK         133.6
    decode_b   u_gate_decode_b/u_icg/CLK         130.9
    tag        u_gate_tag/u_icg/CLK              121.5
    record     u_gate_record/u_icg/CLK           124.9
    control    u_gate_control/u_icg/CLK          139.6

    tree              flops   gate ps    min ps   mean ps insertion ps   skew ps
    u_gate_decode_a    1980     133.6     278.9     291.6        303.1      24.2
    u_gate_decode_b    1980     130.9     283.7     290.7        298.5      14.8
    u_gate_tag         1494     121.5     266.8     276.3        286.2      19.5
    u_gate_record      2341     124.9     294.1     303.8        314.7      20.6
    u_gate_control     1203     139.6     268.5     274.9        282.2      13.8
    free-running       1237         -     252.3     277.6        301.3      49.0
    all core flops    10235         -     252.3     288.3        314.7      62.4

    PASS parasitics 1044 core_clk nets annotated on eco.odb
    PASS trunk_window_slow 18.1 ps at SS (limit 30) on eco.odb

    core_clk trunk at FF (fast corner, early arrivals, derates of the SDC)
    database   eco.odb
    parasitics eco.spef

    region     gate clock pin                    FF ps
    decode_a   u_gate_decode_a/u_icg/CLK          72.5
    decode_b   u_gate_decode_b/u_icg/CLK          69.5
    tag        u_gate_tag/u_icg/CLK               62.3
    record     u_gate_record/u_icg/CLK            65.1
    control    u_gate_control/u_icg/CLK           77.1

    tree              flops   gate ps    min ps   mean ps insertion ps   skew ps
    u_gate_decode_a    1980      72.5     149.5     157.1        164.7      15.2
    u_gate_decode_b    1980      69.5     149.2     154.2        159.4      10.2
    u_gate_tag         1494      62.3     138.5     144.5        150.4      12.0
    u_gate_record      2341      65.1     155.9     161.8        169.5      13.6
    u_gate_control     1203      77.1     142.4     147.5        153.2      10.8
    free-running       1237         -     138.0     155.1        171.2      33.3
    all core flops    10235         -     138.0     154.4        171.2      33.3

    PASS parasitics 1044 core_clk nets annotated on eco.odb
    PASS trunk_window_fast 14.8 ps at FF (limit 30) on eco.odb

