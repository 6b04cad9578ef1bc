[[macro]]
name = "lookup_bank"
lef = "build/lookup_bank/views/lookup_bank.lef"
gds = "build/lookup_bank/layout/6_final.gds"
lib = { slow = "build/lookup_bank/views/lookup_bank_ss.lib", typical = "build/lookup_bank/views/lookup_bank_tt.lib", fast = "build/lookup_bank/views/lookup_bank_ff.lib" }

[[macro]]
name = "chunk_fill"
lef = "build/chunk_fill/views/chunk_fill.lef"
gds = "build/chunk_fill/layout/6_final.gds"
lib = { slow = "build/chunk_fill/views/chunk_fill_ss.lib", typical = "build/chunk_fill/views/chunk_fill_tt.lib", fast = "build/chunk_fill/views/chunk_fill_ff.lib" }
