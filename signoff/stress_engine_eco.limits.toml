# ============================================================================
# stress_engine_eco.limits.toml: port budgets of the top's ECO revision
# ============================================================================
# Sign-off reads included *.limits.toml files ahead of the others, in the
# order given, so this file, listed ahead of the locked top limits, binds
# the request and trace ports first.
kind = "block"
kit  = "asap7"

[[timing.port]]
name      = ["req*"]
modes     = ["func"]
input_ns  = [0.0, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name      = ["trace*"]
modes     = ["func"]
input_ns  = [0.0, 0.611]
output_ns = [0.0, 0.611]
