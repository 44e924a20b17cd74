include = ["signoff/hornsea_dqc.limits.toml", "signoff/hornsea_dqc_common.toml", "signoff/hornsea_dqc_modes.toml"]
design = "build/eco/design.json"

# RELEASE 1.1
# The patched sources and their netlist come from make eco-synth, the layout from make eco-final.
[vars]
layout = "build/eco/layout"
base = "build/layout"

[files]
synth = "build/eco/synth/hornsea_dqc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The router changes signal wiring on M1 to M7 alone, so the top two layers and their vias are held as well.
layers = ["M8", "M9", "V7", "V8"]
# The new stall count registers are sinks that the clock tree gains. The cells after them are the base gates that
# only the old cones of the response registers used, which the patch stage removes (base_cells_removed in
# build/eco/layout/patch.json, which flow/patch_cones.py writes).
except = [
  "u_sequencer.stall_cycles*",
  "_069439_", "_069440_", "_069441_", "_069444_", "_069449_", "_069453_", "_069454_", "_069455_",
  "_069462_", "_069469_", "_069470_", "_069471_", "_069474_", "_069475_", "_069476_", "_069477_",
  "_069478_", "_069479_", "_069480_", "_069481_", "_069482_", "_069483_", "_069484_", "_069485_",
  "_069486_", "_069487_", "_069488_", "_069489_", "_069490_", "_069492_", "_069493_", "_069496_",
  "_069497_", "_069498_", "_069499_", "_069500_", "_069501_", "_069502_", "_069503_", "_069504_",
  "_069505_", "_069506_", "_069507_", "_069508_", "_069509_", "_069510_", "_069511_", "_069512_",
  "_069513_", "_069514_", "_069515_", "_069516_", "_069517_", "_069518_", "_069519_", "_069520_",
  "_069521_", "_069522_", "_069523_", "_069524_", "_069525_", "_069526_", "_069527_", "_069528_",
  "_069529_", "_069530_", "_069531_", "_069532_", "_069533_", "_069534_", "_069535_", "_069536_",
  "_069537_", "_069538_", "_069539_", "_069540_", "_069541_", "_069542_", "_069543_", "_069544_",
  "_069545_", "_069546_", "_069547_", "_069548_", "_069549_", "_069550_", "_069551_", "_069552_",
  "_069553_", "_069554_", "_069555_", "_069556_", "_069557_", "_069558_", "_069559_", "_069560_",
  "_069561_", "_069562_", "_069563_", "_069564_", "_069565_", "_069566_", "_069567_", "_069568_",
  "_069569_", "_069570_", "_069571_", "_069572_", "_069573_", "_069574_", "_079570_", "_079571_",
  "_079572_", "_079573_", "_079574_", "_079575_", "_079576_", "_079577_", "_079578_", "_079579_",
  "_079580_", "_079581_", "_079582_", "_079583_", "_079584_", "_079585_", "_079586_", "_079587_",
  "_079588_", "_079589_", "_079590_", "_079591_", "_079592_", "_079593_", "_079594_", "_079595_",
  "_079596_", "_079597_", "_079598_", "_079599_", "_079600_", "_079601_", "_079602_", "_079603_",
  "_079604_", "_079605_", "_079606_", "_079607_", "_079608_", "_079609_", "_079610_", "_079611_",
  "_079612_", "_079613_", "_079614_", "_079615_", "_079616_", "_079617_", "_079618_", "_079619_",
  "_079620_", "_079621_", "_079622_", "_079623_", "_079624_", "_079625_", "_080068_", "_094117_",
  "_094118_", "_094119_", "_094257_", "_094421_", "_094422_", "_094423_", "_105279_", "rebuffer303",
]
reason = "the patch adds 24 registers to the clock tree, and removes 176 base gates that only the replaced cones of the response registers used"

# FAULTS OF THE NEW LOGIC
# Each patch plants one fault of the stall count, the 0x040 decode or the ID in the patched sources. A count that
# wraps or runs outside a pass can't be seen at the ports within a bench run, so the unit benches catch those two.
[[fault]]
patch = "eco/faults/stall_count_kept_by_start.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stall_count_cleared_at_done.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stall_count_ignores_freeze.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stall_count_kept_by_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stall_cycles_writable.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stall_decode_wide.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/id_revision_01.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stall_count_wraps.patch"
command = "make unit-benches UNIT_ROOT=build/eco/src"
says = "FAIL pass_sequencer_tb"

[[fault]]
patch = "eco/faults/stall_count_outside_pass.patch"
command = "make unit-benches UNIT_ROOT=build/eco/src"
says = "FAIL pass_sequencer_tb"
