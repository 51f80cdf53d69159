# Formal proofs, outside CI

.PHONY: prove prove-selftest

# prove the anticipator bound, alone and through the stage 2 and 3 datapath
prove:
	@formal/prove.sh prove

# fail the same proofs on an anticipator with one planted fault
prove-selftest:
	@formal/prove.sh selftest
