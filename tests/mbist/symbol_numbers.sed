# ============================================================================
# symbol_numbers.sed  Symbol halves reported as macros 4 and 5
# ============================================================================
s/lowest_mismatch = 4'd8;/lowest_mismatch = 4'd4;/
s/lowest_mismatch = 4'd9;/lowest_mismatch = 4'd5;/
