# REPAIR ON EXTRACTED WIRES
# The extracted tree is faster than its estimate, which moves the registers
# against the port budgets' reference, so setup and hold are repaired once
# more and the touched nets routed anew.
repair_routed
