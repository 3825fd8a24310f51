design = "design.json"

[files]
synth = "build/synth/ketch_tsd.v"
def = "build/flow/8_final.def"
gds = "build/flow/ketch_tsd.gds"

# Release 1.1 is release 1.0's layout with a functional ECO, so every cell of release 1.0's final layout keeps
# its place, and the pins and outline stay.
[frozen]
start = "build/start/flow/8_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the patch removes only the start cells that it leaves driving nothing, and moves none"
# Start cells that the ECO removed, written by make frozen-except from its change list.
except = [
  "fanout30674",
  "rebuffer12078",
  "rebuffer12079",
  "rebuffer12530",
  "rebuffer12531",
  "rebuffer12532",
  "rebuffer12534",
  "rebuffer12654",
  "rebuffer12655",
  "rebuffer12897",
  "rebuffer12898",
  "rebuffer16471",
  "rebuffer16563",
  "rebuffer16612",
  "rebuffer16664",
  "rebuffer16668",
  "rebuffer16680",
  "rebuffer19200",
  "rebuffer26548",
  "rebuffer35009",
  "u_ctrl._03478_",
  "u_ctrl._03568_",
  "u_ctrl._03631_",
  "u_ctrl._03638_",
  "u_ctrl._03654_",
  "u_ctrl._03655_",
  "u_ctrl._03658_",
  "u_ctrl._03662_",
  "u_ctrl._03666_",
  "u_ctrl._04322_",
  "u_ctrl._04360_",
  "u_ctrl._04361_",
  "u_ctrl._04823_",
  "u_ctrl._04824_",
  "u_ctrl._04825_",
  "u_ctrl._04826_",
  "u_ctrl._04831_",
  "u_ctrl._04832_",
  "u_ctrl._04839_",
  "u_ctrl._04848_",
  "u_ctrl._04855_",
  "u_ctrl._04856_",
  "u_ctrl._04859_",
  "u_ctrl._04860_",
  "u_ctrl._04862_",
  "u_ctrl._04869_",
  "u_ctrl._04957_",
  "u_ctrl._04960_",
  "u_ctrl._04961_",
  "u_ctrl._05361_",
  "u_ctrl._05371_",
  "u_ctrl._05372_",
  "u_ctrl._05419_",
  "u_ctrl._05422_",
  "u_ctrl._05423_",
  "u_ctrl._05424_",
  "u_ctrl._05425_",
  "u_ctrl._05426_",
  "u_ctrl._05427_",
  "u_ctrl._05428_",
  "u_ctrl._05429_",
  "u_ctrl._05430_",
  "u_ctrl._05431_",
  "u_ctrl._05432_",
  "u_ctrl._05433_",
  "u_ctrl._05434_",
  "u_ctrl._05435_",
  "u_ctrl._05436_",
  "u_ctrl._05437_",
  "u_ctrl._05438_",
  "u_ctrl._05439_",
  "u_ctrl._05440_",
  "u_ctrl._05441_",
  "u_ctrl._05442_",
  "u_ctrl._05443_",
  "u_ctrl._05444_",
  "u_ctrl._05445_",
  "u_ctrl._05447_",
  "u_ctrl._05448_",
  "u_ctrl._05452_",
  "u_ctrl._05453_",
  "u_ctrl._05454_",
  "u_ctrl._05455_",
  "u_ctrl._05456_",
  "u_ctrl._05457_",
  "u_ctrl._05458_",
  "u_ctrl._05459_",
  "u_ctrl._05460_",
  "u_ctrl._05461_",
  "u_ctrl._05462_",
  "u_ctrl._05463_",
  "u_ctrl._05464_",
  "u_ctrl._05465_",
  "u_ctrl._05466_",
  "u_ctrl._05467_",
  "u_ctrl._05468_",
  "u_ctrl._05469_",
  "u_ctrl._05470_",
  "u_ctrl._05471_",
  "u_ctrl._05472_",
  "u_ctrl._05473_",
  "u_ctrl._05474_",
  "u_ctrl._05475_",
  "u_ctrl._05476_",
  "u_ctrl._05477_",
  "u_ctrl._05478_",
  "u_ctrl._05479_",
  "u_ctrl._05480_",
  "u_ctrl._05481_",
  "u_ctrl._05482_",
  "u_ctrl._05483_",
  "u_ctrl._05484_",
  "u_ctrl._05485_",
  "u_ctrl._05486_",
  "u_ctrl._05487_",
  "u_ctrl._05488_",
  "u_ctrl._05489_",
  "u_ctrl._05490_",
  "u_ctrl._05491_",
  "u_ctrl._05500_",
  "u_ctrl._05501_",
  "u_ctrl._05502_",
  "u_ctrl._05503_",
  "u_ctrl._05504_",
  "u_ctrl._05505_",
  "u_ctrl._05506_",
  "u_ctrl._05507_",
  "u_ctrl._05508_",
  "u_ctrl._05509_",
  "u_ctrl._05510_",
  "u_ctrl._06095_",
  "u_ctrl._06110_",
  "u_ctrl._06153_",
  "u_ctrl._06155_",
  "u_ctrl._06156_",
  "u_ctrl._06157_",
  "u_ctrl._06158_",
  "u_ctrl._06159_",
  "u_ctrl._06160_",
  "u_ctrl._06161_",
  "u_ctrl._06172_",
  "u_ctrl._06173_",
  "u_ctrl._06174_",
  "u_ctrl._06175_",
  "u_ctrl._06312_",
  "u_ctrl._06313_",
  "u_ctrl._06314_",
  "u_ctrl._06315_",
  "u_ctrl._06316_",
  "u_ctrl._06317_",
  "u_ctrl._06318_",
  "u_ctrl._06319_",
  "u_ctrl._06320_",
  "u_ctrl._06321_",
  "u_ctrl._06322_",
  "u_ctrl._06323_",
  "u_ctrl._06324_",
  "u_ctrl._06325_",
  "u_ctrl._06326_",
  "u_ctrl._06327_",
  "u_ctrl._06404_",
  "u_ctrl._06405_",
  "u_ctrl._06426_",
  "u_ctrl._06427_",
  "u_ctrl._06428_",
  "u_ctrl._06429_",
  "u_ctrl._06431_",
  "u_ctrl._06432_",
  "u_ctrl._06433_",
  "u_ctrl._06434_",
  "u_ctrl._06435_",
  "u_ctrl._06437_",
  "u_ctrl._06438_",
  "u_ctrl._06439_",
  "u_ctrl._06440_",
  "u_ctrl._06441_",
  "u_ctrl._06442_",
  "u_ctrl._06443_",
  "u_ctrl._06444_",
  "u_ctrl._06445_",
  "u_ctrl._06446_",
  "u_ctrl._06447_",
  "u_ctrl._06448_",
  "u_ctrl._06449_",
  "u_ctrl._06450_",
  "u_ctrl._06451_",
  "u_ctrl._06452_",
  "u_ctrl._06453_",
  "u_ctrl._06454_",
  "u_ctrl._06455_",
  "u_ctrl._06456_",
  "u_ctrl._06457_",
  "u_ctrl._06458_",
  "u_ctrl._06459_",
  "u_ctrl._06460_",
  "u_ctrl._06461_",
  "u_ctrl._06462_",
  "u_ctrl._06463_",
  "u_ctrl._06464_",
  "u_ctrl._06465_",
  "u_ctrl._06466_",
  "u_ctrl._06467_",
  "u_ctrl._06468_",
  "u_ctrl._06469_",
  "u_ctrl._06470_",
  "u_ctrl._06522_",
  "u_ctrl._06523_",
  "u_ctrl._06524_",
  "u_ctrl._06847_",
  "u_ctrl._06848_",
  "u_ctrl._06882_",
  "u_ctrl._06883_",
  "u_ctrl.u_window_dropped_event.toggle$_DFFE_PN0P_",
  "u_ctrl.u_window_dropped_event.toggle_seen$_DFF_PN0_",
  "u_ctrl.u_window_dropped_event.u_sync.q$_DFF_PN0_",
  "u_ctrl.u_window_dropped_event.u_sync.stage1$_DFF_PN0_",
  "u_power._23079_",
]
# End of the removed start cells.

# Revision A's pass over 512 delays: 512 / LAG_ENGINES groups of 2,048 cycles, which is the specification's
# 8,192 cycles at 128 engines and 16,384 at the 64 that trial synthesis chose.
[[goal]]
figure = "bench_pass_cycles"
max = 16384

[power]
workload = "case=workload"
