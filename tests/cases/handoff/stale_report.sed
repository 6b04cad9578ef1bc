# A sign-off report of another layout: the bank's routed DEF and abstract with other hashes.
s|\("build/lookup_bank/layout/6_final.def": "\)[0-9a-f]*"|\10000000000000000000000000000000000000000000000000000000000000000"|
s|\("build/lookup_bank/views/lookup_bank.lef": "\)[0-9a-f]*"|\10000000000000000000000000000000000000000000000000000000000000000"|
