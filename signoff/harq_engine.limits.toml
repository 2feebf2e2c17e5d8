# harq_engine: limits from the engine's specification

kind  = "block"
kit   = "asap7"
cells = 98000                  # twice the planned 49,000 cells, as a ceiling

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeregfile_128x64 = 1.5       # soft buffer, at full activity (estimate)
fakeregfile_64x64  = 1.5       # parity store, at full activity (estimate)

[timing]
max_slew_ns = 0.060            # data nets at SS; clock nets 35 ps by the project's own check

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports, functional mode
# West: demodulator, modulator, feedback
[[timing.port]]
name      = ["rx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["tx_*"]
modes     = ["func"]
output_ns = [0.0, 0.40]
load_ff   = 5.0

[[timing.port]]
name      = ["fbi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["fbo_*"]
modes     = ["func"]
output_ns = [0.0, 0.40]
load_ff   = 5.0

# East: decoder feed, verdict, encoder
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]        # dec_ready comes from the decoder, timed as its verdict
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["vrd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["enc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.50]        # enc_ready, held to the tightest east output
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# North: APB
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Clocks, resets, scan and anything else
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_max_replay_latency_cycles"    # last west beat to first decoder beat
max    = 6

[[goal]]
figure = "bench_max_ack_latency_cycles"       # verdict to ACK/NACK at the west edge
max    = 4

[[goal]]
figure = "bench_replay_rows_per_kcycle"       # decoder feed, uncontended
min    = 1000

[[goal]]
figure = "bench_tx_beats_per_kcycle"          # modulator stream
min    = 1000

# Outline fixed at RTL freeze: core 95.580 x 124.200 um, die 100.980 x 131.220 um,
# from 52% starting utilization with the height 1.3 times the width
[[goal]]
figure = "die_area_um2"
min    = 13250.0
max    = 13251.0
