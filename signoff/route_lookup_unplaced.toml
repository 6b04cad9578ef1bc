[[macro]]
name = "lookup_bank"

[[macro]]
name = "chunk_fill"
