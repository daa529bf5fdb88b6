R40: flow against sign-off, the worst endpoints of each corner
===============================================================

Release 3.0's worst hold path came 0.11 ns worse at sign-off than in the
flow (R34). Sign-off's extraction command, its settings and its log in the
run folder (``parasitics/*.tcl`` and ``*.log``) show the causes:

- Sign-off sets each cut layer's resistance before extracting (Cont 22,
  Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm, the kit LEF's values). The
  flow sourced the platform's RC file, which sets every via to 2 ohm, and
  the extractor takes the cut resistance from the database.
- Sign-off's extractor takes a wire of a non-default rule at its layer's own
  width, so a double-width clock trunk of 0.4 um has the resistance of 0.2
  um and the capacitance of a single-width wire. The flow's extractor takes
  the drawn width.
- Both use the same rules file, and sign-off scales its one extraction's
  capacitance by 1.12 at the slow corner and 0.88 at the fast one (the
  ``*C_UNIT`` of its SPEF files), with the resistance unchanged.

On release 3.0's branch net ``clknet_3_0_0__3769_`` the flow's extraction
gave 477 ohm and 263 fF, and sign-off's 1,632 ohm and 220 fF. With the
LEF's cut resistance the flow gave 1,233 ohm, and with the trunk rule's
widths narrowed as well, 1,625 ohm and 220 fF. The flow's final and
route-ECO extraction now does both, for the extraction alone, writes the
corner copies with sign-off's scaling, and reads each into every scene of
its corner (commit af363b2 and c93ced2). The route ECO stage's repairs now
also see the extraction, where before they saw the global route's
estimate.

Taking the trunk at single width is sign-off's error, not the drawn layout:
the GDS holds 0.4 um wires, so sign-off reads the trunk's wire resistance
twice as high as drawn and its capacitance lower. The README lists it as an
open item under 'tool:'. It stands in no ``signoff/pending`` row, since no
check fails under it and sign-off refuses a row with nothing failing. The
flow repairs against sign-off's more pessimistic reading. The same branch's 42 cuts (840 of its 1,632 ohm) were the jogs that
R39's Metal4 straps removed.

The table
---------

``scripts/correlation.py`` (``make correlation`` in ``make signoff``) takes
sign-off's ten worst setup and hold endpoints of each corner in ``func``
from its reports, times each in the flow's final timing (one corner a
session, as sign-off does), and again in the flow's timer on sign-off's own
SPEF. *diff* is the flow less sign-off, *timer* the flow's timer on
sign-off's parasitics less sign-off, and *extract* the rest, which the
extraction makes. The run is the quick sign-off run of R39's final layout
(``--only slack,electrical,clocks``, the same DEF as the whole run of R41)::

    corner side  sign-off      flow     diff     timer  extract  endpoint
    slow   setup    0.6161    0.4975  -0.1186   -0.0850  -0.0336  u_top_store1.u_load_gate.u_gate.u_cell/GATE
    slow   setup    0.7288    0.6076  -0.1212   -0.1426  +0.0214  u_in_buf0.u_macro/A_DIN[48]
    slow   setup    0.7307    0.5542  -0.1765   -0.1564  -0.0201  u_fbw.skid_addr[1]$_DFFE_PP_/D
    slow   setup    0.7533    0.5777  -0.1756   -0.1557  -0.0199  u_fbw.skid_addr[3]$_DFFE_PP_/D
    slow   setup    0.7582    0.6227  -0.1355   -0.1235  -0.0120  u_cg_dering.u_cell/GATE
    slow   setup    2.0474    1.9248  -0.1226   -0.0832  -0.0394  u_dering.f1_smooth[3]$_DFFE_PP0P_/RESET_B
    slow   setup    2.0474    1.9248  -0.1226   -0.0832  -0.0394  u_dering.f1_smooth[7]$_DFFE_PP0P_/RESET_B
    slow   setup    2.0476    1.9251  -0.1225   -0.0831  -0.0394  u_dering.f1_smooth[5]$_DFFE_PP0P_/RESET_B
    slow   setup    2.0486    1.9261  -0.1225   -0.0831  -0.0394  u_dering.f1_smooth[6]$_DFFE_PP0P_/RESET_B
    slow   setup    2.0490    1.9266  -0.1224   -0.0831  -0.0393  u_dering.f1_smooth[1]$_DFFE_PP0P_/RESET_B
    slow   hold     0.3379    0.3076  -0.0303   -0.0289  -0.0014  u_pass_v.g_vertical.segment_q[76]$_DFFE_PP_/SCD
    slow   hold     0.3411    0.3046  -0.0365   -0.0300  -0.0065  u_pass_v.g_vertical.g_save[4].row_q[37]$_DFFE_PP_/SCD
    slow   hold     0.3688    0.3424  -0.0264   -0.0229  -0.0035  u_pass_v.g_vertical.g_save[3].row_q[34]$_DFFE_PP_/SCD
    slow   hold     0.3696    0.3405  -0.0291   -0.0251  -0.0040  u_pass_v.g_vertical.g_save[5].row_q[62]$_DFFE_PP_/SCD
    slow   hold     0.3743    0.3503  -0.0240   -0.0260  +0.0020  u_pass_h.g_horizontal.g_context[4].row_q[42]$_DFFE_PP_/SCD
    slow   hold     0.3880    0.3650  -0.0230   -0.0198  -0.0032  u_apb.y_stride_q[7]$_DFFE_PP1P_/D
    slow   hold     0.3892    0.3661  -0.0231   -0.0197  -0.0034  u_apb.c_stride_q[7]$_DFFE_PP1P_/D
    slow   hold     0.4032    0.3843  -0.0189   -0.0184  -0.0005  u_apb.width_mb_q[3]$_DFFE_PP1P_/D
    slow   hold     0.4259    0.4099  -0.0160   -0.0228  +0.0068  u_apb.cb_base_q[27]$_DFFE_PP0P_/D
    slow   hold     0.4285    0.4115  -0.0170   -0.0228  +0.0058  u_apb.y_base_q[27]$_DFFE_PP0P_/D
    fast   setup    2.4734    2.3569  -0.1165   -0.1231  +0.0066  fbw_addr[30]
    fast   setup    2.4885    2.3800  -0.1085   -0.1182  +0.0097  fbw_addr[28]
    fast   setup    2.5056    2.3796  -0.1260   -0.1243  -0.0017  fbw_addr[26]
    fast   setup    2.5381    2.4143  -0.1238   -0.1251  +0.0013  fbw_addr[4]
    fast   setup    2.5518    2.4306  -0.1212   -0.1238  +0.0026  fbw_addr[13]
    fast   setup    5.6685    5.6038  -0.0647   -0.0508  -0.0139  u_dering.f1_smooth[3]$_DFFE_PP0P_/RESET_B
    fast   setup    5.6685    5.6038  -0.0647   -0.0508  -0.0139  u_dering.f1_smooth[7]$_DFFE_PP0P_/RESET_B
    fast   setup    5.6688    5.6041  -0.0647   -0.0508  -0.0139  u_dering.f1_smooth[5]$_DFFE_PP0P_/RESET_B
    fast   setup    5.6698    5.6052  -0.0646   -0.0508  -0.0138  u_dering.f1_smooth[6]$_DFFE_PP0P_/RESET_B
    fast   setup    5.6702    5.6056  -0.0646   -0.0508  -0.0138  u_dering.f1_smooth[1]$_DFFE_PP0P_/RESET_B
    fast   hold     0.0878    0.0644  -0.0234   -0.0244  +0.0010  u_pass_h.p_st_wdata[12]$_DFFE_PP_/SCD
    fast   hold     0.1153    0.0961  -0.0192   -0.0187  -0.0005  u_apb.pending_q[97]$_DFFE_PP0P_/SCD
    fast   hold     0.1175    0.1086  -0.0089   -0.0088  -0.0001  u_apb.width_mb_q[3]$_DFFE_PP1P_/D
    fast   hold     0.1182    0.1079  -0.0103   -0.0095  -0.0008  u_apb.y_stride_q[7]$_DFFE_PP1P_/D
    fast   hold     0.1191    0.1088  -0.0103   -0.0095  -0.0008  u_apb.c_stride_q[7]$_DFFE_PP1P_/D
    fast   hold     0.1195    0.1007  -0.0188   -0.0181  -0.0007  u_pass_v.g_vertical.segment_q[76]$_DFFE_PP_/SCD
    fast   hold     0.1202    0.1079  -0.0123   -0.0127  +0.0004  u_pass_v.g_vertical.g_save[15].row_q[22]$_DFFE_PP_/SCD
    fast   hold     0.1220    0.1102  -0.0118   -0.0127  +0.0009  u_pass_v.g_vertical.g_save[15].row_q[17]$_DFFE_PP_/SCD
    fast   hold     0.1313    0.1242  -0.0071   -0.0076  +0.0005  u_apb.cb_base_q[7]$_DFFE_PP0P_/D
    fast   hold     0.1342    0.1261  -0.0081   -0.0086  +0.0005  u_apb.y_base_q[7]$_DFFE_PP0P_/D
    typ    setup    1.9192    1.7728  -0.1464   -0.1563  +0.0099  fbw_addr[30]
    typ    setup    1.9754    1.8127  -0.1627   -0.1575  -0.0052  fbw_addr[26]
    typ    setup    2.0056    1.8621  -0.1435   -0.1506  +0.0071  fbw_addr[28]
    typ    setup    2.0362    1.8778  -0.1584   -0.1577  -0.0007  fbw_addr[4]
    typ    setup    2.0475    1.8925  -0.1550   -0.1556  +0.0006  fbw_addr[13]
    typ    setup    4.3843    4.2981  -0.0862   -0.0631  -0.0231  u_dering.f1_smooth[3]$_DFFE_PP0P_/RESET_B
    typ    setup    4.3843    4.2982  -0.0861   -0.0631  -0.0230  u_dering.f1_smooth[7]$_DFFE_PP0P_/RESET_B
    typ    setup    4.3845    4.2985  -0.0860   -0.0630  -0.0230  u_dering.f1_smooth[5]$_DFFE_PP0P_/RESET_B
    typ    setup    4.3855    4.2995  -0.0860   -0.0630  -0.0230  u_dering.f1_smooth[6]$_DFFE_PP0P_/RESET_B
    typ    setup    4.3859    4.2999  -0.0860   -0.0630  -0.0230  u_dering.f1_smooth[1]$_DFFE_PP0P_/RESET_B
    typ    hold     0.1996    0.1762  -0.0234   -0.0223  -0.0011  u_pass_v.g_vertical.segment_q[76]$_DFFE_PP_/SCD
    typ    hold     0.2163    0.1965  -0.0198   -0.0176  -0.0022  u_pass_v.g_vertical.g_save[3].row_q[34]$_DFFE_PP_/SCD
    typ    hold     0.2184    0.1917  -0.0267   -0.0283  +0.0016  u_pass_h.p_st_wdata[12]$_DFFE_PP_/SCD
    typ    hold     0.2185    0.2004  -0.0181   -0.0194  +0.0013  u_pass_h.g_horizontal.g_result[3].column_q[1][0]$_DFFE_PP_/SCD
    typ    hold     0.2202    0.1932  -0.0270   -0.0227  -0.0043  u_pass_v.g_vertical.g_save[4].row_q[37]$_DFFE_PP_/SCD
    typ    hold     0.2224    0.2060  -0.0164   -0.0147  -0.0017  u_apb.y_stride_q[7]$_DFFE_PP1P_/D
    typ    hold     0.2234    0.2070  -0.0164   -0.0147  -0.0017  u_apb.c_stride_q[7]$_DFFE_PP1P_/D
    typ    hold     0.2256    0.2137  -0.0119   -0.0117  -0.0002  u_apb.width_mb_q[3]$_DFFE_PP1P_/D
    typ    hold     0.2445    0.2321  -0.0124   -0.0134  +0.0010  u_apb.cb_base_q[7]$_DFFE_PP0P_/D
    typ    hold     0.2457    0.2351  -0.0106   -0.0144  +0.0038  u_apb.cb_base_q[27]$_DFFE_PP0P_/D

Every difference over 20 ps is the flow's more pessimistic, and nearly all
of it is the timer's: on the same parasitics, the flow's timer reads each
stage of these paths 5 to 8% slower than sign-off's, and more where slews
are large (on ``u_in_buf0.u_macro/A_DIN[47]`` of R39's third round, 174 of
209 ps). The extraction differs by at most 39 ps, on the long reset paths
into ``u_dering`` at the slow corner, where the nets' capacitance differs
by 1 to 2% net by net and adds up over the path. On hold, the extraction
part is within 7 ps everywhere. The flow's repair therefore closes against
figures that sign-off only betters, by 0.12 ns of setup and 0.02 ns of hold
at the worst endpoints.

The flow's own ten worst endpoints of each corner are sign-off's where its
report lists them (5 a path group). The rest, 23 of 60, are endpoints that
sign-off's report leaves out because another of the same group is worse,
for example ``u_pass_v.g_vertical.g_save[9].row_q[40]`` at +0.106 ns of hold
at the fast corner in the flow. The ``shift`` mode is not in the table.

The script stops with an error where it cannot read a report: on a copy of
the run's reports with the slow corner's ``hold.rpt`` cut after 20,000
bytes it ended with exit status 1 and "correlation: a path of
.../hold.rpt has no arrival or slack". It also stops where the flow times no
path to a listed endpoint or a session fails.
