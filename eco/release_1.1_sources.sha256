# sha256 of every file that release 1.1's stages read, as at commit 38cd4e0 (git ls-files rtl constraints design.json flow/lib flow/wagtail flow/wagtail_shrink flow/synth.tcl flow/stage.sh)
d031870c4e93bc291a7feb84d72a9ae488bcf8e4e3f99d949fc053afb7366690  constraints/func.sdc
894f43acb7e8f8d3c4fac974af70cc8cbf46882b22da75b05e6b350559a507c2  constraints/shift.sdc
c97794f02f24eb38fbae3d328e092cbb7f106e8c0aa6d684d8267ad0a8453f14  design.json
f6e9f0188464a84c0db64f19a38f4ab1800829bc33696338ec2b87462a1a7eb0  flow/lib/abstract.tcl
73c8f44aed985c69f1821537b3f0262db70b2e2c1607bc6fdf13f88bffe5899f  flow/lib/common.tcl
7e5edf25ba7e93c9a5bfe080727d4e98f62ede418e2c00e552a60c804f8d320e  flow/lib/cts.tcl
2335ad3daecf8ccde32be47bc414e3849fa7b6e1f5a5db65b03da9d721fc307e  flow/lib/design.tcl
4eb6218abb0e9c5103b3fb08d970f9cce3f618b0f17e382a7268b1bea9d7a38b  flow/lib/eco.tcl
e24ca8dcf62e461ba61c5f2448161334a5a884c8a35b0b831f7db965e1a8b5d6  flow/lib/extract.tcl
ca977bff51be4eb8faba458a5e484f33a91057f9709bcf96d7e492d423ad6d95  flow/lib/floorplan.tcl
6352c82839df5489603d9d0c25dca7a34a50c565c0550dbe21e48bec22607e29  flow/lib/gds.py
ab57afef8bfe5b76d4a8e63bb3df43907fcfb042eee399cc45a3565badb36097  flow/lib/global_route.tcl
cd3e4578995bf03be02ba380da3793f7c17c2ea229d5a4e7bcdc499e6b0864f5  flow/lib/mode_sdc.tcl
7fcaa80f8235f0627f003d1a2e5d9c3dec6131202752657f9f6504c7b38ef426  flow/lib/place.tcl
0da41938bb7475be030bb10b25690ccc97dfc9a561d6065f6b2f4888f437c52b  flow/lib/route.tcl
f5682f1fe5e8c71293f375488821a5af8de1f37909a501067a003020d4c6e722  flow/lib/routing.tcl
25b189d43a53232b408c4fbf81ed60a3218fc05777df696b695ff28552975bd5  flow/lib/scan.tcl
318b073c9f73aa628e73b08f1a181c8c7aa18fde1e29febc6199fb7631d490fe  flow/lib/spares.tcl
51e3bebd5c2d019bb826620325163230da954fb25bb238215dc049e921b6d09e  flow/lib/timing_model.tcl
5b104e0220973340fe3c93db7d1c796ef7f74e7108c022c1265f66ff5da35f77  flow/lib/trial_route.tcl
1fc0870ed4ffab84c3d4b3e95ffb7fb104525cf51fa073a568701c048df9d4d7  flow/lib/units.tcl
9541582661672cd9f6f78d458052be7bcb165ac7d79f179472deed8e2dfbd24a  flow/lib/views.tcl
930ee29d67000c50915df9eaa03ddd33b4c94c4f68924cd2aae1a2ecb42407df  flow/lib/write_pins.tcl
471ea03de3a31e9f99b2b28cc2201d02e6243bd7355de239214706e612520ba9  flow/stage.sh
e268827f7fa15d61310d4d92c4e92eacc9eacffb3a0b88d127b824dc136c0bf4  flow/synth.tcl
b2d5eb6e96fe00609e212697ed60bd420f4511a182f4b09587fe505b1ea8a254  flow/wagtail/channels.tcl
33d26f35706f4bbe0ef49ccc5fceba87a35bac856bfc8a3c32b3cd6128b27397  flow/wagtail/clock.tcl
05e9143b18b305b5b139816a53a579f0d91386d81b449dde6afe27b8f2362066  flow/wagtail/floorplan.tcl
f16e4760c6d52ec9b9200dc4818fd01a4959df2a567cf066d76b9696fcc58bc8  flow/wagtail/setup.tcl
a4a4dd51a12849bdb363255314ec8d062d1558f37aa8c7941590676e56a7d961  flow/wagtail_shrink/clock.tcl
1581e255c2488fda0fde096897e71d83dcbf7e964720e0b0d9f33a92374b7e1c  flow/wagtail_shrink/floorplan.tcl
189e23898508f1544d9cf002dab2cb49ab290fb43537d0f4a7705c615c9f1ea4  flow/wagtail_shrink/pins.tcl
4c4d2db4f090305c88ac68faeda051e8feaf620f2d725bf09c2ce71df3e33e94  flow/wagtail_shrink/setup.tcl
ab899bb87f1d9a60d07ae6778e736510b696c43a3d814df5b1f84e2ad1f806ca  rtl/align_buffer.sv
32987a154e296e73650175b082c34e9842bbb236643d1db9000cae13eeb68f36  rtl/axi_regs.sv
b99b91b00b65dea1d6e61684d22924f3978198ceff250a0bf22057853f72ef66  rtl/clock_divider.sv
b4660065861bb551e717cf8d88d8001704970f66e80f703bf2dec4d426e5e93f  rtl/clock_gate.sv
38b97b020d0e81fa33969d5a97940c07f01662648d95a0f6d97427f6241215bb  rtl/combiner_out.sv
b415e50fd1deffae19e6e552938071b1bd1227356cd01afd58558cc123d06f91  rtl/correlator.sv
2f37cbf02e93a17675662a61b0911a3387edbe551b314abc484e3f37ba983484  rtl/interpolator.sv
cb6e5a166ddd838d5e7ebc3097399f9d3c7ab1fa22f1c0491cb45e440e922939  rtl/interpolator_coefficients_pkg.sv
5d56cf77291949ac511c2c5593b80ece939764fab668017ead84f2f08fd9e5be  rtl/lag_estimator.sv
88ccc85bb8acf841320ae1fe7e4eb47e95abaf36785199f6643472acc11ec140  rtl/lag_window.sv
d25827fc98c536866b8b36944a34a6e92b6dd0ae4a769cc51188197129b498a5  rtl/pulse_store.sv
82f953cfebf0eda6d1f12e0cbfd500dde17d24e609412efd00c8023a499f5853  rtl/reset_sync.sv
1937f03f7f0ea2041e1726b9d01faf63a4abcf725444477029bdd34d09d3d5e0  rtl/revision_field.sv
ef2090147ad68e3285a9404a94cb38397ce5643fa017e9a36c2f4795f2a09384  rtl/sample_reducer.sv
2440b2ad64d6a460b5ca89d81bf8f6d7a4dd89aa248af31f82a467ad64c084fc  rtl/sram_sp_512x32.sv
495f223747562e4fd5c86560ab1b6bb3004d414bc1ac5196944b18f8b1f90dcf  rtl/sram_tp_256x32.sv
432596ed95b66e4c5f38db0ea43a7109e087f18d95ccddab719d09a423dd16f4  rtl/stream_in.sv
92da677dc7bbe0c551097ecf09a4438d9bd2c9cffb6eb3801d905b8f32ead610  rtl/wagtail.sv
