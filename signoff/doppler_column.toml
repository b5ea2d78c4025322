include = "signoff/doppler_column.limits.toml"
design = "designs/doppler_column.json"

[vars]
partition = "build/doppler"
column = "build/doppler_column"

[files]
synth = "$column/synth/doppler_column.v"
def = "$column/finish/doppler_column.def"
gds = "$column/finish/doppler_column.gds"

# The kit's LVT and SLVT cells at each corner. A netlist from synthesis has no cells yet, from
# which the flavours could be told.
[[corner]]
name = "SS"
role = "slow"
lib = [
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[corner]]
name = "TT"
role = "typical"
lib = [
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]

[[corner]]
name = "FF"
role = "fast"
lib = [
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]

[[mode]]
name = "func"
sdc = ["constraints/doppler_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doppler_column_shift.sdc"]

# The layout is made with the partition's abstract less its M9 blockage, where the column's
# straps lie on the partition's own.
[[macro]]
name = "doppler"
lef = "$column/abstract/doppler.lef"
gds = "$partition/finish/doppler.gds"
lib = { slow = "$partition/views/doppler_ss.lib", typical = "$partition/views/doppler_tt.lib", fast = "$partition/views/doppler_ff.lib" }

# BUMPS
# A bump on every M9 strap of the column, in rows 40.32 um apart (three to each instance)
# from 24.48 um up. The straps over the instances meet no other wire of their net between
# the end channels, so each strap has bumps of its own. Each instance draws the flow's
# estimate of the partition's power (10% activity at its inputs, TT) until the partition's
# own sign-off figure replaces it.
[power]
macro_mw.doppler = 169.0
sources.VDD = [
    ["M9", 5.2, 24.48], ["M9", 13.408, 24.48], ["M9", 26.368, 24.48], ["M9", 39.328, 24.48], ["M9", 52.288, 24.48], ["M9", 65.248, 24.48],
    ["M9", 78.208, 24.48], ["M9", 91.168, 24.48], ["M9", 104.128, 24.48], ["M9", 117.088, 24.48], ["M9", 130.048, 24.48], ["M9", 143.008, 24.48],
    ["M9", 155.968, 24.48], ["M9", 168.928, 24.48], ["M9", 181.888, 24.48], ["M9", 194.848, 24.48], ["M9", 207.808, 24.48],
    ["M9", 5.2, 64.8], ["M9", 13.408, 64.8], ["M9", 26.368, 64.8], ["M9", 39.328, 64.8], ["M9", 52.288, 64.8], ["M9", 65.248, 64.8],
    ["M9", 78.208, 64.8], ["M9", 91.168, 64.8], ["M9", 104.128, 64.8], ["M9", 117.088, 64.8], ["M9", 130.048, 64.8], ["M9", 143.008, 64.8],
    ["M9", 155.968, 64.8], ["M9", 168.928, 64.8], ["M9", 181.888, 64.8], ["M9", 194.848, 64.8], ["M9", 207.808, 64.8],
    ["M9", 5.2, 105.12], ["M9", 13.408, 105.12], ["M9", 26.368, 105.12], ["M9", 39.328, 105.12], ["M9", 52.288, 105.12], ["M9", 65.248, 105.12],
    ["M9", 78.208, 105.12], ["M9", 91.168, 105.12], ["M9", 104.128, 105.12], ["M9", 117.088, 105.12], ["M9", 130.048, 105.12], ["M9", 143.008, 105.12],
    ["M9", 155.968, 105.12], ["M9", 168.928, 105.12], ["M9", 181.888, 105.12], ["M9", 194.848, 105.12], ["M9", 207.808, 105.12],
    ["M9", 5.2, 145.44], ["M9", 13.408, 145.44], ["M9", 26.368, 145.44], ["M9", 39.328, 145.44], ["M9", 52.288, 145.44], ["M9", 65.248, 145.44],
    ["M9", 78.208, 145.44], ["M9", 91.168, 145.44], ["M9", 104.128, 145.44], ["M9", 117.088, 145.44], ["M9", 130.048, 145.44], ["M9", 143.008, 145.44],
    ["M9", 155.968, 145.44], ["M9", 168.928, 145.44], ["M9", 181.888, 145.44], ["M9", 194.848, 145.44], ["M9", 207.808, 145.44],
    ["M9", 5.2, 185.76], ["M9", 13.408, 185.76], ["M9", 26.368, 185.76], ["M9", 39.328, 185.76], ["M9", 52.288, 185.76], ["M9", 65.248, 185.76],
    ["M9", 78.208, 185.76], ["M9", 91.168, 185.76], ["M9", 104.128, 185.76], ["M9", 117.088, 185.76], ["M9", 130.048, 185.76], ["M9", 143.008, 185.76],
    ["M9", 155.968, 185.76], ["M9", 168.928, 185.76], ["M9", 181.888, 185.76], ["M9", 194.848, 185.76], ["M9", 207.808, 185.76],
    ["M9", 5.2, 226.08], ["M9", 13.408, 226.08], ["M9", 26.368, 226.08], ["M9", 39.328, 226.08], ["M9", 52.288, 226.08], ["M9", 65.248, 226.08],
    ["M9", 78.208, 226.08], ["M9", 91.168, 226.08], ["M9", 104.128, 226.08], ["M9", 117.088, 226.08], ["M9", 130.048, 226.08], ["M9", 143.008, 226.08],
    ["M9", 155.968, 226.08], ["M9", 168.928, 226.08], ["M9", 181.888, 226.08], ["M9", 194.848, 226.08], ["M9", 207.808, 226.08],
    ["M9", 5.2, 266.4], ["M9", 13.408, 266.4], ["M9", 26.368, 266.4], ["M9", 39.328, 266.4], ["M9", 52.288, 266.4], ["M9", 65.248, 266.4],
    ["M9", 78.208, 266.4], ["M9", 91.168, 266.4], ["M9", 104.128, 266.4], ["M9", 117.088, 266.4], ["M9", 130.048, 266.4], ["M9", 143.008, 266.4],
    ["M9", 155.968, 266.4], ["M9", 168.928, 266.4], ["M9", 181.888, 266.4], ["M9", 194.848, 266.4], ["M9", 207.808, 266.4],
    ["M9", 5.2, 306.72], ["M9", 13.408, 306.72], ["M9", 26.368, 306.72], ["M9", 39.328, 306.72], ["M9", 52.288, 306.72], ["M9", 65.248, 306.72],
    ["M9", 78.208, 306.72], ["M9", 91.168, 306.72], ["M9", 104.128, 306.72], ["M9", 117.088, 306.72], ["M9", 130.048, 306.72], ["M9", 143.008, 306.72],
    ["M9", 155.968, 306.72], ["M9", 168.928, 306.72], ["M9", 181.888, 306.72], ["M9", 194.848, 306.72], ["M9", 207.808, 306.72],
    ["M9", 5.2, 347.04], ["M9", 13.408, 347.04], ["M9", 26.368, 347.04], ["M9", 39.328, 347.04], ["M9", 52.288, 347.04], ["M9", 65.248, 347.04],
    ["M9", 78.208, 347.04], ["M9", 91.168, 347.04], ["M9", 104.128, 347.04], ["M9", 117.088, 347.04], ["M9", 130.048, 347.04], ["M9", 143.008, 347.04],
    ["M9", 155.968, 347.04], ["M9", 168.928, 347.04], ["M9", 181.888, 347.04], ["M9", 194.848, 347.04], ["M9", 207.808, 347.04],
    ["M9", 5.2, 387.36], ["M9", 13.408, 387.36], ["M9", 26.368, 387.36], ["M9", 39.328, 387.36], ["M9", 52.288, 387.36], ["M9", 65.248, 387.36],
    ["M9", 78.208, 387.36], ["M9", 91.168, 387.36], ["M9", 104.128, 387.36], ["M9", 117.088, 387.36], ["M9", 130.048, 387.36], ["M9", 143.008, 387.36],
    ["M9", 155.968, 387.36], ["M9", 168.928, 387.36], ["M9", 181.888, 387.36], ["M9", 194.848, 387.36], ["M9", 207.808, 387.36],
    ["M9", 5.2, 427.68], ["M9", 13.408, 427.68], ["M9", 26.368, 427.68], ["M9", 39.328, 427.68], ["M9", 52.288, 427.68], ["M9", 65.248, 427.68],
    ["M9", 78.208, 427.68], ["M9", 91.168, 427.68], ["M9", 104.128, 427.68], ["M9", 117.088, 427.68], ["M9", 130.048, 427.68], ["M9", 143.008, 427.68],
    ["M9", 155.968, 427.68], ["M9", 168.928, 427.68], ["M9", 181.888, 427.68], ["M9", 194.848, 427.68], ["M9", 207.808, 427.68],
    ["M9", 5.2, 468], ["M9", 13.408, 468], ["M9", 26.368, 468], ["M9", 39.328, 468], ["M9", 52.288, 468], ["M9", 65.248, 468],
    ["M9", 78.208, 468], ["M9", 91.168, 468], ["M9", 104.128, 468], ["M9", 117.088, 468], ["M9", 130.048, 468], ["M9", 143.008, 468],
    ["M9", 155.968, 468], ["M9", 168.928, 468], ["M9", 181.888, 468], ["M9", 194.848, 468], ["M9", 207.808, 468],
    ["M9", 5.2, 508.32], ["M9", 13.408, 508.32], ["M9", 26.368, 508.32], ["M9", 39.328, 508.32], ["M9", 52.288, 508.32], ["M9", 65.248, 508.32],
    ["M9", 78.208, 508.32], ["M9", 91.168, 508.32], ["M9", 104.128, 508.32], ["M9", 117.088, 508.32], ["M9", 130.048, 508.32], ["M9", 143.008, 508.32],
    ["M9", 155.968, 508.32], ["M9", 168.928, 508.32], ["M9", 181.888, 508.32], ["M9", 194.848, 508.32], ["M9", 207.808, 508.32],
    ["M9", 5.2, 548.64], ["M9", 13.408, 548.64], ["M9", 26.368, 548.64], ["M9", 39.328, 548.64], ["M9", 52.288, 548.64], ["M9", 65.248, 548.64],
    ["M9", 78.208, 548.64], ["M9", 91.168, 548.64], ["M9", 104.128, 548.64], ["M9", 117.088, 548.64], ["M9", 130.048, 548.64], ["M9", 143.008, 548.64],
    ["M9", 155.968, 548.64], ["M9", 168.928, 548.64], ["M9", 181.888, 548.64], ["M9", 194.848, 548.64], ["M9", 207.808, 548.64],
    ["M9", 5.2, 588.96], ["M9", 13.408, 588.96], ["M9", 26.368, 588.96], ["M9", 39.328, 588.96], ["M9", 52.288, 588.96], ["M9", 65.248, 588.96],
    ["M9", 78.208, 588.96], ["M9", 91.168, 588.96], ["M9", 104.128, 588.96], ["M9", 117.088, 588.96], ["M9", 130.048, 588.96], ["M9", 143.008, 588.96],
    ["M9", 155.968, 588.96], ["M9", 168.928, 588.96], ["M9", 181.888, 588.96], ["M9", 194.848, 588.96], ["M9", 207.808, 588.96],
    ["M9", 5.2, 629.28], ["M9", 13.408, 629.28], ["M9", 26.368, 629.28], ["M9", 39.328, 629.28], ["M9", 52.288, 629.28], ["M9", 65.248, 629.28],
    ["M9", 78.208, 629.28], ["M9", 91.168, 629.28], ["M9", 104.128, 629.28], ["M9", 117.088, 629.28], ["M9", 130.048, 629.28], ["M9", 143.008, 629.28],
    ["M9", 155.968, 629.28], ["M9", 168.928, 629.28], ["M9", 181.888, 629.28], ["M9", 194.848, 629.28], ["M9", 207.808, 629.28],
    ["M9", 5.2, 669.6], ["M9", 13.408, 669.6], ["M9", 26.368, 669.6], ["M9", 39.328, 669.6], ["M9", 52.288, 669.6], ["M9", 65.248, 669.6],
    ["M9", 78.208, 669.6], ["M9", 91.168, 669.6], ["M9", 104.128, 669.6], ["M9", 117.088, 669.6], ["M9", 130.048, 669.6], ["M9", 143.008, 669.6],
    ["M9", 155.968, 669.6], ["M9", 168.928, 669.6], ["M9", 181.888, 669.6], ["M9", 194.848, 669.6], ["M9", 207.808, 669.6],
    ["M9", 5.2, 709.92], ["M9", 13.408, 709.92], ["M9", 26.368, 709.92], ["M9", 39.328, 709.92], ["M9", 52.288, 709.92], ["M9", 65.248, 709.92],
    ["M9", 78.208, 709.92], ["M9", 91.168, 709.92], ["M9", 104.128, 709.92], ["M9", 117.088, 709.92], ["M9", 130.048, 709.92], ["M9", 143.008, 709.92],
    ["M9", 155.968, 709.92], ["M9", 168.928, 709.92], ["M9", 181.888, 709.92], ["M9", 194.848, 709.92], ["M9", 207.808, 709.92],
    ["M9", 5.2, 750.24], ["M9", 13.408, 750.24], ["M9", 26.368, 750.24], ["M9", 39.328, 750.24], ["M9", 52.288, 750.24], ["M9", 65.248, 750.24],
    ["M9", 78.208, 750.24], ["M9", 91.168, 750.24], ["M9", 104.128, 750.24], ["M9", 117.088, 750.24], ["M9", 130.048, 750.24], ["M9", 143.008, 750.24],
    ["M9", 155.968, 750.24], ["M9", 168.928, 750.24], ["M9", 181.888, 750.24], ["M9", 194.848, 750.24], ["M9", 207.808, 750.24],
    ["M9", 5.2, 790.56], ["M9", 13.408, 790.56], ["M9", 26.368, 790.56], ["M9", 39.328, 790.56], ["M9", 52.288, 790.56], ["M9", 65.248, 790.56],
    ["M9", 78.208, 790.56], ["M9", 91.168, 790.56], ["M9", 104.128, 790.56], ["M9", 117.088, 790.56], ["M9", 130.048, 790.56], ["M9", 143.008, 790.56],
    ["M9", 155.968, 790.56], ["M9", 168.928, 790.56], ["M9", 181.888, 790.56], ["M9", 194.848, 790.56], ["M9", 207.808, 790.56],
    ["M9", 5.2, 830.88], ["M9", 13.408, 830.88], ["M9", 26.368, 830.88], ["M9", 39.328, 830.88], ["M9", 52.288, 830.88], ["M9", 65.248, 830.88],
    ["M9", 78.208, 830.88], ["M9", 91.168, 830.88], ["M9", 104.128, 830.88], ["M9", 117.088, 830.88], ["M9", 130.048, 830.88], ["M9", 143.008, 830.88],
    ["M9", 155.968, 830.88], ["M9", 168.928, 830.88], ["M9", 181.888, 830.88], ["M9", 194.848, 830.88], ["M9", 207.808, 830.88],
    ["M9", 5.2, 871.2], ["M9", 13.408, 871.2], ["M9", 26.368, 871.2], ["M9", 39.328, 871.2], ["M9", 52.288, 871.2], ["M9", 65.248, 871.2],
    ["M9", 78.208, 871.2], ["M9", 91.168, 871.2], ["M9", 104.128, 871.2], ["M9", 117.088, 871.2], ["M9", 130.048, 871.2], ["M9", 143.008, 871.2],
    ["M9", 155.968, 871.2], ["M9", 168.928, 871.2], ["M9", 181.888, 871.2], ["M9", 194.848, 871.2], ["M9", 207.808, 871.2],
    ["M9", 5.2, 911.52], ["M9", 13.408, 911.52], ["M9", 26.368, 911.52], ["M9", 39.328, 911.52], ["M9", 52.288, 911.52], ["M9", 65.248, 911.52],
    ["M9", 78.208, 911.52], ["M9", 91.168, 911.52], ["M9", 104.128, 911.52], ["M9", 117.088, 911.52], ["M9", 130.048, 911.52], ["M9", 143.008, 911.52],
    ["M9", 155.968, 911.52], ["M9", 168.928, 911.52], ["M9", 181.888, 911.52], ["M9", 194.848, 911.52], ["M9", 207.808, 911.52],
    ["M9", 5.2, 951.84], ["M9", 13.408, 951.84], ["M9", 26.368, 951.84], ["M9", 39.328, 951.84], ["M9", 52.288, 951.84], ["M9", 65.248, 951.84],
    ["M9", 78.208, 951.84], ["M9", 91.168, 951.84], ["M9", 104.128, 951.84], ["M9", 117.088, 951.84], ["M9", 130.048, 951.84], ["M9", 143.008, 951.84],
    ["M9", 155.968, 951.84], ["M9", 168.928, 951.84], ["M9", 181.888, 951.84], ["M9", 194.848, 951.84], ["M9", 207.808, 951.84],
]
sources.VSS = [
    ["M9", 2, 24.48], ["M9", 10.208, 24.48], ["M9", 23.168, 24.48], ["M9", 36.128, 24.48], ["M9", 49.088, 24.48], ["M9", 62.048, 24.48],
    ["M9", 75.008, 24.48], ["M9", 87.968, 24.48], ["M9", 100.928, 24.48], ["M9", 113.888, 24.48], ["M9", 126.848, 24.48], ["M9", 139.808, 24.48],
    ["M9", 152.768, 24.48], ["M9", 165.728, 24.48], ["M9", 178.688, 24.48], ["M9", 191.648, 24.48], ["M9", 204.608, 24.48],
    ["M9", 2, 64.8], ["M9", 10.208, 64.8], ["M9", 23.168, 64.8], ["M9", 36.128, 64.8], ["M9", 49.088, 64.8], ["M9", 62.048, 64.8],
    ["M9", 75.008, 64.8], ["M9", 87.968, 64.8], ["M9", 100.928, 64.8], ["M9", 113.888, 64.8], ["M9", 126.848, 64.8], ["M9", 139.808, 64.8],
    ["M9", 152.768, 64.8], ["M9", 165.728, 64.8], ["M9", 178.688, 64.8], ["M9", 191.648, 64.8], ["M9", 204.608, 64.8],
    ["M9", 2, 105.12], ["M9", 10.208, 105.12], ["M9", 23.168, 105.12], ["M9", 36.128, 105.12], ["M9", 49.088, 105.12], ["M9", 62.048, 105.12],
    ["M9", 75.008, 105.12], ["M9", 87.968, 105.12], ["M9", 100.928, 105.12], ["M9", 113.888, 105.12], ["M9", 126.848, 105.12], ["M9", 139.808, 105.12],
    ["M9", 152.768, 105.12], ["M9", 165.728, 105.12], ["M9", 178.688, 105.12], ["M9", 191.648, 105.12], ["M9", 204.608, 105.12],
    ["M9", 2, 145.44], ["M9", 10.208, 145.44], ["M9", 23.168, 145.44], ["M9", 36.128, 145.44], ["M9", 49.088, 145.44], ["M9", 62.048, 145.44],
    ["M9", 75.008, 145.44], ["M9", 87.968, 145.44], ["M9", 100.928, 145.44], ["M9", 113.888, 145.44], ["M9", 126.848, 145.44], ["M9", 139.808, 145.44],
    ["M9", 152.768, 145.44], ["M9", 165.728, 145.44], ["M9", 178.688, 145.44], ["M9", 191.648, 145.44], ["M9", 204.608, 145.44],
    ["M9", 2, 185.76], ["M9", 10.208, 185.76], ["M9", 23.168, 185.76], ["M9", 36.128, 185.76], ["M9", 49.088, 185.76], ["M9", 62.048, 185.76],
    ["M9", 75.008, 185.76], ["M9", 87.968, 185.76], ["M9", 100.928, 185.76], ["M9", 113.888, 185.76], ["M9", 126.848, 185.76], ["M9", 139.808, 185.76],
    ["M9", 152.768, 185.76], ["M9", 165.728, 185.76], ["M9", 178.688, 185.76], ["M9", 191.648, 185.76], ["M9", 204.608, 185.76],
    ["M9", 2, 226.08], ["M9", 10.208, 226.08], ["M9", 23.168, 226.08], ["M9", 36.128, 226.08], ["M9", 49.088, 226.08], ["M9", 62.048, 226.08],
    ["M9", 75.008, 226.08], ["M9", 87.968, 226.08], ["M9", 100.928, 226.08], ["M9", 113.888, 226.08], ["M9", 126.848, 226.08], ["M9", 139.808, 226.08],
    ["M9", 152.768, 226.08], ["M9", 165.728, 226.08], ["M9", 178.688, 226.08], ["M9", 191.648, 226.08], ["M9", 204.608, 226.08],
    ["M9", 2, 266.4], ["M9", 10.208, 266.4], ["M9", 23.168, 266.4], ["M9", 36.128, 266.4], ["M9", 49.088, 266.4], ["M9", 62.048, 266.4],
    ["M9", 75.008, 266.4], ["M9", 87.968, 266.4], ["M9", 100.928, 266.4], ["M9", 113.888, 266.4], ["M9", 126.848, 266.4], ["M9", 139.808, 266.4],
    ["M9", 152.768, 266.4], ["M9", 165.728, 266.4], ["M9", 178.688, 266.4], ["M9", 191.648, 266.4], ["M9", 204.608, 266.4],
    ["M9", 2, 306.72], ["M9", 10.208, 306.72], ["M9", 23.168, 306.72], ["M9", 36.128, 306.72], ["M9", 49.088, 306.72], ["M9", 62.048, 306.72],
    ["M9", 75.008, 306.72], ["M9", 87.968, 306.72], ["M9", 100.928, 306.72], ["M9", 113.888, 306.72], ["M9", 126.848, 306.72], ["M9", 139.808, 306.72],
    ["M9", 152.768, 306.72], ["M9", 165.728, 306.72], ["M9", 178.688, 306.72], ["M9", 191.648, 306.72], ["M9", 204.608, 306.72],
    ["M9", 2, 347.04], ["M9", 10.208, 347.04], ["M9", 23.168, 347.04], ["M9", 36.128, 347.04], ["M9", 49.088, 347.04], ["M9", 62.048, 347.04],
    ["M9", 75.008, 347.04], ["M9", 87.968, 347.04], ["M9", 100.928, 347.04], ["M9", 113.888, 347.04], ["M9", 126.848, 347.04], ["M9", 139.808, 347.04],
    ["M9", 152.768, 347.04], ["M9", 165.728, 347.04], ["M9", 178.688, 347.04], ["M9", 191.648, 347.04], ["M9", 204.608, 347.04],
    ["M9", 2, 387.36], ["M9", 10.208, 387.36], ["M9", 23.168, 387.36], ["M9", 36.128, 387.36], ["M9", 49.088, 387.36], ["M9", 62.048, 387.36],
    ["M9", 75.008, 387.36], ["M9", 87.968, 387.36], ["M9", 100.928, 387.36], ["M9", 113.888, 387.36], ["M9", 126.848, 387.36], ["M9", 139.808, 387.36],
    ["M9", 152.768, 387.36], ["M9", 165.728, 387.36], ["M9", 178.688, 387.36], ["M9", 191.648, 387.36], ["M9", 204.608, 387.36],
    ["M9", 2, 427.68], ["M9", 10.208, 427.68], ["M9", 23.168, 427.68], ["M9", 36.128, 427.68], ["M9", 49.088, 427.68], ["M9", 62.048, 427.68],
    ["M9", 75.008, 427.68], ["M9", 87.968, 427.68], ["M9", 100.928, 427.68], ["M9", 113.888, 427.68], ["M9", 126.848, 427.68], ["M9", 139.808, 427.68],
    ["M9", 152.768, 427.68], ["M9", 165.728, 427.68], ["M9", 178.688, 427.68], ["M9", 191.648, 427.68], ["M9", 204.608, 427.68],
    ["M9", 2, 468], ["M9", 10.208, 468], ["M9", 23.168, 468], ["M9", 36.128, 468], ["M9", 49.088, 468], ["M9", 62.048, 468],
    ["M9", 75.008, 468], ["M9", 87.968, 468], ["M9", 100.928, 468], ["M9", 113.888, 468], ["M9", 126.848, 468], ["M9", 139.808, 468],
    ["M9", 152.768, 468], ["M9", 165.728, 468], ["M9", 178.688, 468], ["M9", 191.648, 468], ["M9", 204.608, 468],
    ["M9", 2, 508.32], ["M9", 10.208, 508.32], ["M9", 23.168, 508.32], ["M9", 36.128, 508.32], ["M9", 49.088, 508.32], ["M9", 62.048, 508.32],
    ["M9", 75.008, 508.32], ["M9", 87.968, 508.32], ["M9", 100.928, 508.32], ["M9", 113.888, 508.32], ["M9", 126.848, 508.32], ["M9", 139.808, 508.32],
    ["M9", 152.768, 508.32], ["M9", 165.728, 508.32], ["M9", 178.688, 508.32], ["M9", 191.648, 508.32], ["M9", 204.608, 508.32],
    ["M9", 2, 548.64], ["M9", 10.208, 548.64], ["M9", 23.168, 548.64], ["M9", 36.128, 548.64], ["M9", 49.088, 548.64], ["M9", 62.048, 548.64],
    ["M9", 75.008, 548.64], ["M9", 87.968, 548.64], ["M9", 100.928, 548.64], ["M9", 113.888, 548.64], ["M9", 126.848, 548.64], ["M9", 139.808, 548.64],
    ["M9", 152.768, 548.64], ["M9", 165.728, 548.64], ["M9", 178.688, 548.64], ["M9", 191.648, 548.64], ["M9", 204.608, 548.64],
    ["M9", 2, 588.96], ["M9", 10.208, 588.96], ["M9", 23.168, 588.96], ["M9", 36.128, 588.96], ["M9", 49.088, 588.96], ["M9", 62.048, 588.96],
    ["M9", 75.008, 588.96], ["M9", 87.968, 588.96], ["M9", 100.928, 588.96], ["M9", 113.888, 588.96], ["M9", 126.848, 588.96], ["M9", 139.808, 588.96],
    ["M9", 152.768, 588.96], ["M9", 165.728, 588.96], ["M9", 178.688, 588.96], ["M9", 191.648, 588.96], ["M9", 204.608, 588.96],
    ["M9", 2, 629.28], ["M9", 10.208, 629.28], ["M9", 23.168, 629.28], ["M9", 36.128, 629.28], ["M9", 49.088, 629.28], ["M9", 62.048, 629.28],
    ["M9", 75.008, 629.28], ["M9", 87.968, 629.28], ["M9", 100.928, 629.28], ["M9", 113.888, 629.28], ["M9", 126.848, 629.28], ["M9", 139.808, 629.28],
    ["M9", 152.768, 629.28], ["M9", 165.728, 629.28], ["M9", 178.688, 629.28], ["M9", 191.648, 629.28], ["M9", 204.608, 629.28],
    ["M9", 2, 669.6], ["M9", 10.208, 669.6], ["M9", 23.168, 669.6], ["M9", 36.128, 669.6], ["M9", 49.088, 669.6], ["M9", 62.048, 669.6],
    ["M9", 75.008, 669.6], ["M9", 87.968, 669.6], ["M9", 100.928, 669.6], ["M9", 113.888, 669.6], ["M9", 126.848, 669.6], ["M9", 139.808, 669.6],
    ["M9", 152.768, 669.6], ["M9", 165.728, 669.6], ["M9", 178.688, 669.6], ["M9", 191.648, 669.6], ["M9", 204.608, 669.6],
    ["M9", 2, 709.92], ["M9", 10.208, 709.92], ["M9", 23.168, 709.92], ["M9", 36.128, 709.92], ["M9", 49.088, 709.92], ["M9", 62.048, 709.92],
    ["M9", 75.008, 709.92], ["M9", 87.968, 709.92], ["M9", 100.928, 709.92], ["M9", 113.888, 709.92], ["M9", 126.848, 709.92], ["M9", 139.808, 709.92],
    ["M9", 152.768, 709.92], ["M9", 165.728, 709.92], ["M9", 178.688, 709.92], ["M9", 191.648, 709.92], ["M9", 204.608, 709.92],
    ["M9", 2, 750.24], ["M9", 10.208, 750.24], ["M9", 23.168, 750.24], ["M9", 36.128, 750.24], ["M9", 49.088, 750.24], ["M9", 62.048, 750.24],
    ["M9", 75.008, 750.24], ["M9", 87.968, 750.24], ["M9", 100.928, 750.24], ["M9", 113.888, 750.24], ["M9", 126.848, 750.24], ["M9", 139.808, 750.24],
    ["M9", 152.768, 750.24], ["M9", 165.728, 750.24], ["M9", 178.688, 750.24], ["M9", 191.648, 750.24], ["M9", 204.608, 750.24],
    ["M9", 2, 790.56], ["M9", 10.208, 790.56], ["M9", 23.168, 790.56], ["M9", 36.128, 790.56], ["M9", 49.088, 790.56], ["M9", 62.048, 790.56],
    ["M9", 75.008, 790.56], ["M9", 87.968, 790.56], ["M9", 100.928, 790.56], ["M9", 113.888, 790.56], ["M9", 126.848, 790.56], ["M9", 139.808, 790.56],
    ["M9", 152.768, 790.56], ["M9", 165.728, 790.56], ["M9", 178.688, 790.56], ["M9", 191.648, 790.56], ["M9", 204.608, 790.56],
    ["M9", 2, 830.88], ["M9", 10.208, 830.88], ["M9", 23.168, 830.88], ["M9", 36.128, 830.88], ["M9", 49.088, 830.88], ["M9", 62.048, 830.88],
    ["M9", 75.008, 830.88], ["M9", 87.968, 830.88], ["M9", 100.928, 830.88], ["M9", 113.888, 830.88], ["M9", 126.848, 830.88], ["M9", 139.808, 830.88],
    ["M9", 152.768, 830.88], ["M9", 165.728, 830.88], ["M9", 178.688, 830.88], ["M9", 191.648, 830.88], ["M9", 204.608, 830.88],
    ["M9", 2, 871.2], ["M9", 10.208, 871.2], ["M9", 23.168, 871.2], ["M9", 36.128, 871.2], ["M9", 49.088, 871.2], ["M9", 62.048, 871.2],
    ["M9", 75.008, 871.2], ["M9", 87.968, 871.2], ["M9", 100.928, 871.2], ["M9", 113.888, 871.2], ["M9", 126.848, 871.2], ["M9", 139.808, 871.2],
    ["M9", 152.768, 871.2], ["M9", 165.728, 871.2], ["M9", 178.688, 871.2], ["M9", 191.648, 871.2], ["M9", 204.608, 871.2],
    ["M9", 2, 911.52], ["M9", 10.208, 911.52], ["M9", 23.168, 911.52], ["M9", 36.128, 911.52], ["M9", 49.088, 911.52], ["M9", 62.048, 911.52],
    ["M9", 75.008, 911.52], ["M9", 87.968, 911.52], ["M9", 100.928, 911.52], ["M9", 113.888, 911.52], ["M9", 126.848, 911.52], ["M9", 139.808, 911.52],
    ["M9", 152.768, 911.52], ["M9", 165.728, 911.52], ["M9", 178.688, 911.52], ["M9", 191.648, 911.52], ["M9", 204.608, 911.52],
    ["M9", 2, 951.84], ["M9", 10.208, 951.84], ["M9", 23.168, 951.84], ["M9", 36.128, 951.84], ["M9", 49.088, 951.84], ["M9", 62.048, 951.84],
    ["M9", 75.008, 951.84], ["M9", 87.968, 951.84], ["M9", 100.928, 951.84], ["M9", 113.888, 951.84], ["M9", 126.848, 951.84], ["M9", 139.808, 951.84],
    ["M9", 152.768, 951.84], ["M9", 165.728, 951.84], ["M9", 178.688, 951.84], ["M9", 191.648, 951.84], ["M9", 204.608, 951.84],
]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tests/models/fakeram7_64x28.v"]

# The specification's I/O delays at the column's pins, with the partition's drivers and loads.
# The functional budgets hold in both modes.
[[timing.port]]
name = "s_axis_*"
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

[[timing.port]]
name = "slot_*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_L"

# CROSSINGS
# Each instance synchronizes both resets itself, in the partition's own sign-off.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
to = ["u_carrier_*.rst_n", "u_carrier_*.presetn"]
reason = "the column passes both resets straight to the instances, whose own two-flop synchronizers and cross-domain copies are signed off with the partition"

# The views have no arc to scan_out, which test_mode holds at 0 outside shift.
[[crossing]]
scheme = "other"
from = ["u_carrier_*.scan_out"]
to = ["scan_out"]
reason = "the partition gates each scan output with test_mode, so the pin is 0 in functional mode and scan data in shift; its views have no arc to it, and the project's flat timing times the scan paths in shift mode"

