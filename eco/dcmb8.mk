# Release 1.2: dcmb8, the eight-channel combiner on one lane, included by
# the Makefile. eco/dcmb8.patch is written against release 1.1's patched
# copy and applied to a further copy, where the patched model writes
# dcmb8's cases again. They must equal the committed tests/cases/dcmb8.

DCMB8_PATCH := eco/dcmb8.patch
DCMB8_COPY := build/dcmb8
DCMB8_CASES := tests/cases/dcmb8

.PHONY: dcmb8-copy dcmb8-bench

$(DCMB8_COPY)/inputs.sha: $(ECO_COPY)/design.json FORCE
	$(call hash_inputs,$(ECO_COPY)/inputs.sha $(DCMB8_PATCH) $(sort $(wildcard $(DCMB8_CASES)/*)))

$(DCMB8_COPY)/design.json: $(DCMB8_COPY)/inputs.sha
	rm -rf $(DCMB8_COPY)/tree && mkdir -p $(DCMB8_COPY)
	cp -r $(ECO_COPY)/tree $(DCMB8_COPY)/tree
	find $(DCMB8_COPY)/tree -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(DCMB8_COPY)/tree -p1 --quiet --no-backup-if-mismatch < $(DCMB8_PATCH)
	rm -rf $(DCMB8_COPY)/tree/$(DCMB8_CASES)
	cd $(DCMB8_COPY)/tree && python3 model/check_model.py > ../model.log \
	  && python3 model/gen_cases.py --out $(DCMB8_CASES) > ../cases.log
	diff -r $(DCMB8_CASES) $(DCMB8_COPY)/tree/$(DCMB8_CASES) > $(DCMB8_COPY)/cases.diff \
	  || { echo "dcmb8: the committed cases differ from the patched model's"; head -5 $(DCMB8_COPY)/cases.diff; exit 1; }
	python3 eco/design_json.py --cases $(DCMB8_CASES) $(DCMB8_COPY)/tree/design.json $(DCMB8_COPY)/tree > $@

dcmb8-copy: $(DCMB8_COPY)/design.json

# Cases written again from the patched model into the project
dcmb8-cases: $(ECO_COPY)/design.json
	rm -rf $(DCMB8_COPY)/cases && mkdir -p $(DCMB8_COPY)
	cp -r $(ECO_COPY)/tree $(DCMB8_COPY)/cases
	patch -d $(DCMB8_COPY)/cases -p1 --quiet --no-backup-if-mismatch < $(DCMB8_PATCH)
	rm -rf $(DCMB8_CASES)
	cd $(DCMB8_COPY)/cases && python3 model/gen_cases.py --out $(abspath $(DCMB8_CASES))

# Benches of dcmb8, run in the copy
dcmb8-bench: $(DCMB8_COPY)/design.json
	$(MAKE) -C $(DCMB8_COPY)/tree bench unit bench-selftest

# Releases 1.0 and 1.1 rebuilt against their recorded checksums. The
# self-test makes a copy of the same files with one line added to the
# recovered DEF, which must fail on that file alone.
RELEASE_SUMS := checks/releases.sha256
RELEASE_FILES = $(shell grep -v '^\#' $(RELEASE_SUMS) | awk '{print $$2}')

.PHONY: release-compare release-compare-selftest
release-compare: $(BUILD)/recover/checked $(ECO_STAGE)/checked $(ECO_SYNTH)/dcmb.v
	grep -v '^#' $(RELEASE_SUMS) | (cd $(BUILD) && sha256sum --check --strict -)

release-compare-selftest: $(BUILD)/recover/checked $(ECO_STAGE)/checked $(ECO_SYNTH)/dcmb.v
	rm -rf $(CHECKS)/release_bad && mkdir -p $(CHECKS)/release_bad
	cd $(BUILD) && cp --parents -t $(abspath $(CHECKS)/release_bad) $(RELEASE_FILES)
	echo '# changed' >> $(CHECKS)/release_bad/recover/dcmb.def
	! grep -v '^#' $(RELEASE_SUMS) | (cd $(CHECKS)/release_bad && sha256sum --check --strict -) > $(CHECKS)/release_bad.log 2>&1
	grep -c ': OK$$' $(CHECKS)/release_bad.log | grep -qx 5
	grep -x 'recover/dcmb.def: FAILED' $(CHECKS)/release_bad.log
