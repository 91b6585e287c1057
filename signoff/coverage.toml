# ----------------------------------------------------------------------------
# coverage.toml : coverage exclusions with their reasons
# ----------------------------------------------------------------------------

# Client counter read-out beyond the client array
[[coverage.exclude]]
module = "client_context"
text   = ["else if ({1'b0, counter_select} < 7'(NUM_CLIENTS))"]
reason = "csr_block loads the counter select only on a CLIENT address below NUM_CLIENTS, and an address above it reads 0 from csr_block (the marks run reads CLIENT 37). A select of NUM_CLIENTS or more exists only as the unreset start value of the select flops."
