# base layers of the start database against release 1.1's digest
ECO_DIGEST := build/eco1/start.digest
ECO_DIGEST_RUN = openroad -exit -no_init -threads 1 scripts/base_digest.tcl

.PHONY: eco1-digest eco1-digest-cases

# The final database is not a prerequisite here, so that a check of the
# digest never starts a rebuild of the flow.
eco1-digest:
	@mkdir -p build/eco1
	rm -f $(ECO_DIGEST)
	DIGEST_DB=$(ECO_START) DIGEST_OUT=$(ECO_DIGEST) $(ECO_DIGEST_RUN) > build/eco1/digest.log 2>&1 \
	  || { tail -3 build/eco1/digest.log; exit 1; }
	sh scripts/base_digest_check.sh $(ECO_DIGEST)

# A start built at eight flow threads gave release 1.1's layout exactly, so
# its digest is accepted. A start with one filler moved one site, and a
# missing digest, must be refused.
eco1-digest-cases:
	@mkdir -p build/eco1
	rm -f build/eco1/missing.digest
	sh scripts/base_digest_check.sh tests/cases/base_digest_threads8.digest > build/eco1/digest_cases.log
	! sh scripts/base_digest_check.sh tests/cases/base_digest_filler_moved.digest >> build/eco1/digest_cases.log
	! sh scripts/base_digest_check.sh build/eco1/missing.digest >> build/eco1/digest_cases.log
	while read -r line; do grep -qxF -- "$$line" build/eco1/digest_cases.log \
	  || { echo "not caught: $$line"; exit 1; }; done < tests/cases/base_digest_bad.expect
	@echo "eco1-digest-cases: the eight-thread start matches, and every bad digest was turned down"
