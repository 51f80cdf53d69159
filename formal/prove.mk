# Formal proofs, outside CI

.PHONY: prove prove-selftest

# prove the anticipator bound, alone and through the stage 2 and 3 datapath, and on the
# whole FMA that no zero total takes the +1 and that every NaN is 0x7FC00000
prove:
	@formal/prove.sh prove

# fail the same proofs on copies with one planted fault each
prove-selftest:
	@formal/prove.sh selftest
