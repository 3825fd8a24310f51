design = "designs/ketch_tsd_derot.json"

[files]
synth = "build/derot/synth/ketch_tsd.v"
def = "build/derot/flow/8_final.def"
gds = "build/derot/flow/ketch_tsd.gds"

# Release 1.1 is release 1.0's layout of revision B with a functional ECO, so every cell of that layout keeps its
# place, and the pins and outline stay. Release 1.0 held revision B's pins, pin order and outline to the base
# block's.
[frozen]
start = "build/start/derot/flow/8_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the patch removes only the start cells that it leaves driving nothing, and moves none"
# Start cells that the ECO removed, written by make frozen-except from its change list.
except = [
  "fanout33081",
  "hold34490",
  "hold34904",
  "hold34905",
  "hold34909",
  "hold34910",
  "hold34911",
  "hold34914",
  "hold34916",
  "hold34921",
  "hold34923",
  "hold34926",
  "hold34928",
  "hold34931",
  "hold34933",
  "hold34938",
  "hold34943",
  "hold34998",
  "hold35971",
  "hold35972",
  "hold35974",
  "hold35986",
  "hold35995",
  "hold36019",
  "hold36146",
  "hold36163",
  "hold36211",
  "hold36221",
  "hold36222",
  "hold36241",
  "load_slew23994",
  "load_slew24123",
  "rebuffer12279",
  "rebuffer12776",
  "rebuffer13115",
  "rebuffer13116",
  "rebuffer16287",
  "rebuffer16333",
  "rebuffer16375",
  "rebuffer16387",
  "rebuffer16416",
  "rebuffer16423",
  "rebuffer16432",
  "rebuffer16437",
  "rebuffer18263",
  "rebuffer19552",
  "rebuffer25021",
  "rebuffer9837",
  "u_ctrl._05373_",
  "u_ctrl._05374_",
  "u_ctrl._05388_",
  "u_ctrl._05391_",
  "u_ctrl._05392_",
  "u_ctrl._05393_",
  "u_ctrl._05463_",
  "u_ctrl._05464_",
  "u_ctrl._05465_",
  "u_ctrl._05569_",
  "u_ctrl._05579_",
  "u_ctrl._05583_",
  "u_ctrl._05586_",
  "u_ctrl._05587_",
  "u_ctrl._05589_",
  "u_ctrl._06045_",
  "u_ctrl._06367_",
  "u_ctrl._06368_",
  "u_ctrl._06369_",
  "u_ctrl._06370_",
  "u_ctrl._06371_",
  "u_ctrl._06372_",
  "u_ctrl._06385_",
  "u_ctrl._06387_",
  "u_ctrl._06388_",
  "u_ctrl._06389_",
  "u_ctrl._06390_",
  "u_ctrl._06391_",
  "u_ctrl._06392_",
  "u_ctrl._06393_",
  "u_ctrl._06394_",
  "u_ctrl._06425_",
  "u_ctrl._07221_",
  "u_ctrl._07222_",
  "u_ctrl._07234_",
  "u_ctrl._07235_",
  "u_ctrl._07244_",
  "u_ctrl._07247_",
  "u_ctrl._07248_",
  "u_ctrl._07250_",
  "u_ctrl._07253_",
  "u_ctrl._07258_",
  "u_ctrl._07259_",
  "u_ctrl._07260_",
  "u_ctrl._07269_",
  "u_ctrl._07270_",
  "u_ctrl._07543_",
  "u_ctrl._07544_",
  "u_ctrl._07545_",
  "u_ctrl._07546_",
  "u_ctrl._07547_",
  "u_ctrl._07548_",
  "u_ctrl._07549_",
  "u_ctrl._07550_",
  "u_ctrl._07551_",
  "u_ctrl._07552_",
  "u_ctrl._07553_",
  "u_ctrl._07585_",
  "u_ctrl._07586_",
  "u_ctrl._07587_",
  "u_ctrl._08290_",
  "u_ctrl._08292_",
  "u_ctrl._08293_",
  "u_ctrl._08294_",
  "u_ctrl._08303_",
  "u_ctrl._08306_",
  "u_ctrl._08307_",
  "u_ctrl._08310_",
  "u_ctrl._08311_",
  "u_ctrl._08312_",
  "u_ctrl._08313_",
  "u_ctrl._08314_",
  "u_ctrl._08315_",
  "u_ctrl._08316_",
  "u_ctrl._08317_",
  "u_ctrl._08319_",
  "u_ctrl._08320_",
  "u_ctrl._08321_",
  "u_ctrl._08322_",
  "u_ctrl._08323_",
  "u_ctrl._08324_",
  "u_ctrl._08325_",
  "u_ctrl._08327_",
  "u_ctrl._08328_",
  "u_ctrl._08330_",
  "u_ctrl._08331_",
  "u_ctrl._08332_",
  "u_ctrl._08334_",
  "u_ctrl._08335_",
  "u_ctrl._08337_",
  "u_ctrl._08338_",
  "u_ctrl._08339_",
  "u_ctrl._08340_",
  "u_ctrl._08341_",
  "u_ctrl._08342_",
  "u_ctrl._08343_",
  "u_ctrl._08345_",
  "u_ctrl._08346_",
  "u_ctrl._08347_",
  "u_ctrl._08348_",
  "u_ctrl._08350_",
  "u_ctrl._08352_",
  "u_ctrl._08353_",
  "u_ctrl._08355_",
  "u_ctrl._09340_",
  "u_ctrl._09343_",
  "u_ctrl._09344_",
  "u_ctrl._09345_",
  "u_ctrl._09346_",
  "u_ctrl._09347_",
  "u_ctrl._09348_",
  "u_ctrl._09349_",
  "u_ctrl._09350_",
  "u_ctrl._09351_",
  "u_ctrl._09352_",
  "u_ctrl._09353_",
  "u_ctrl._09354_",
  "u_ctrl._09355_",
  "u_ctrl._09356_",
  "u_ctrl._09357_",
  "u_ctrl._09358_",
  "u_ctrl._09359_",
  "u_ctrl._09360_",
  "u_ctrl._09363_",
  "u_ctrl._09364_",
  "u_ctrl._09365_",
  "u_ctrl._09366_",
  "u_ctrl._09367_",
  "u_ctrl._09368_",
  "u_ctrl._09369_",
  "u_ctrl._09370_",
  "u_ctrl._09371_",
  "u_ctrl._09372_",
  "u_ctrl._09373_",
  "u_ctrl._09374_",
  "u_ctrl._09375_",
  "u_ctrl._09376_",
  "u_ctrl._09377_",
  "u_ctrl._09378_",
  "u_ctrl._09379_",
  "u_ctrl._09380_",
  "u_ctrl._09381_",
  "u_ctrl._09382_",
  "u_ctrl._09383_",
  "u_ctrl._09384_",
  "u_ctrl._09394_",
  "u_ctrl._09396_",
  "u_ctrl._09397_",
  "u_ctrl._09643_",
  "u_ctrl._09644_",
  "u_ctrl._09645_",
  "u_ctrl._09646_",
  "u_ctrl._09647_",
  "u_ctrl._09648_",
  "u_ctrl._09649_",
  "u_ctrl._09650_",
  "u_ctrl._09651_",
  "u_ctrl._09652_",
  "u_ctrl._09653_",
  "u_ctrl._09654_",
  "u_ctrl._09655_",
  "u_ctrl._09656_",
  "u_ctrl._09657_",
  "u_ctrl._09658_",
  "u_ctrl._09659_",
  "u_ctrl._09660_",
  "u_ctrl._09661_",
  "u_ctrl._09662_",
  "u_ctrl._09663_",
  "u_ctrl._09664_",
  "u_ctrl._09665_",
  "u_ctrl._09666_",
  "u_ctrl._09667_",
  "u_ctrl._09668_",
  "u_ctrl._09669_",
  "u_ctrl._09670_",
  "u_ctrl._09671_",
  "u_ctrl._09672_",
  "u_ctrl._09673_",
  "u_ctrl._09674_",
  "u_ctrl._09675_",
  "u_ctrl._09676_",
  "u_ctrl._09677_",
  "u_ctrl._09749_",
  "u_ctrl._09750_",
  "u_ctrl._09751_",
  "u_ctrl._09752_",
  "u_ctrl._09753_",
  "u_ctrl._09754_",
  "u_ctrl._09759_",
  "u_ctrl._09760_",
  "u_ctrl._09761_",
  "u_ctrl._09800_",
  "u_ctrl._09916_",
  "u_ctrl._09917_",
  "u_ctrl._09950_",
  "u_ctrl._09951_",
  "u_ctrl._09952_",
  "u_ctrl._09953_",
  "u_ctrl._09954_",
  "u_ctrl._10045_",
  "u_ctrl._10046_",
  "u_ctrl._10047_",
  "u_ctrl._10048_",
  "u_ctrl._10142_",
  "u_ctrl._10361_",
  "u_ctrl._10362_",
  "u_ctrl.u_window_dropped_event.toggle$_DFFE_PN0P_",
  "u_ctrl.u_window_dropped_event.toggle_seen$_DFF_PN0_",
  "u_ctrl.u_window_dropped_event.u_sync.q$_DFF_PN0_",
  "u_ctrl.u_window_dropped_event.u_sync.stage1$_DFF_PN0_",
]
# End of the removed start cells.

# Revision B primes the sample shift register before every pass, so a pass takes 512 / LAG_ENGINES groups of
# 2,048 cycles plus LAG_ENGINES: 8,320 cycles at 128 engines and 16,448 at the 64 that trial synthesis chose.
[[goal]]
figure = "bench_pass_cycles"
max = 16448

[power]
workload = "case=workload_b"
