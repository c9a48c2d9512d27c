# Gates of the top that the stricter antenna deck finds over the rule on the
# routed top of release 1.0, as make check-antenna printed them on the build
# of commit 718a335: instance, pin, then the ratio and the layer from which it
# breaks the rule. An SRAM's gates lie inside the macro, and each is listed by
# the macro pin that its net reaches, traced in the GDS: the gate at (1711.45,
# 2366.05) um inside g_playout3 is the D input of the macro's address flop,
# joined on Metal2 to B_ADDR[1], whose top net runs 365 um on Metal5 below the
# macro. Its nearest pin, B_CLK, is on another net, and a diode there changed
# nothing.
hold18844 A 202.5 Metal2
place17508 A 200.0 Metal2
_13783_ A2 200.5 Metal4
u_playout1.u_macro A_DIN[4] 217.0 Metal4
u_playout0.u_macro A_DIN[4] 217.0 Metal4
g_playout3.u_playout3.u_macro B_ADDR[1] 206.7 Metal5
