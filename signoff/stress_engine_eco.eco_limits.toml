# ============================================================================
# stress_engine_eco.eco_limits.toml: port budgets of the top's ECO revision
# ============================================================================
# Listed ahead of the locked top limits, so that these entries bind the
# request and trace ports first.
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
