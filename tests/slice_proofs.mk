# slice mutant proofs
