r04: trunk arrival at the regional clock gates
==============================================

``make trunk-report`` on run r04's streamed database (``eco.odb``, commit
c280323's ECO round) with its own extraction, one OpenROAD session a
corner, scripts of commit f05a4cd. core_clk arrival is at the clock pin of
each regional gate. The window is within 30 ps at both corners.

::

    core_clk trunk at SS (slow corner, late arrivals, derates of the SDC)

    region     gate clock pin                    SS ps
    decode_a   u_gate_decode_a/u_icg/CLK         136.3
    decode_b   u_gate_decode_b/u_icg/CLK         135.4
    tag        u_gate_tag/u_icg/CLK              127.6
    record     u_gate_record/u_icg/CLK           129.8
    control    u_gate_control/u_icg/CLK          142.3

    tree              flops   gate ps    min ps   mean ps insertion ps   skew ps
    u_gate_decode_a    1980     136.3     287.1     296.2        309.9      22.8
    u_gate_decode_b    1980     135.4     288.1     297.0        314.6      26.6
    u_gate_tag         1494     127.6     271.5     282.7        298.4      26.9
    u_gate_record      2341     129.8     300.3     311.1        322.1      21.7
    u_gate_control     1203     142.3     273.6     281.5        289.1      15.4
    free-running       1237         -     259.9     281.7        302.7      42.8
    all core flops    10235         -     259.9     294.3        322.1      62.1

    PASS parasitics 1028 core_clk nets annotated on eco.odb
    PASS trunk_window_slow 14.6 ps at SS (limit 30) on eco.odb

    core_clk trunk at FF (fast corner, early arrivals, derates of the SDC)

    region     gate clock pin                    FF ps
    decode_a   u_gate_decode_a/u_icg/CLK          73.2
    decode_b   u_gate_decode_b/u_icg/CLK          71.6
    tag        u_gate_tag/u_icg/CLK               65.5
    record     u_gate_record/u_icg/CLK            67.6
    control    u_gate_control/u_icg/CLK           77.8

    tree              flops   gate ps    min ps   mean ps insertion ps   skew ps
    u_gate_decode_a    1980      73.2     152.7     158.1        168.0      15.3
    u_gate_decode_b    1980      71.6     151.2     157.3        169.9      18.7
    u_gate_tag         1494      65.5     140.4     147.2        156.0      15.6
    u_gate_record      2341      67.6     158.8     165.6        174.1      15.3
    u_gate_control     1203      77.8     144.7     150.4        156.0      11.2
    free-running       1237         -     142.5     156.8        170.5      28.0
    all core flops    10235         -     140.4     157.0        174.1      33.7

    PASS parasitics 1028 core_clk nets annotated on eco.odb
    PASS trunk_window_fast 12.3 ps at FF (limit 30) on eco.odb

