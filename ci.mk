# checks of the sources and the sign-off runs that CI makes

SIGNOFF_JOBS ?= 8

.PHONY: check-cases bench ci-signoff ci-early model-check

model-check:
	python3 model/mud_model.py --selftest
	python3 model/widths.py --check

# the committed cases must equal the generator's output
check-cases:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases > /dev/null
	diff -r -q tests/cases build/cases --exclude=README.rst

ci-signoff:
	signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

ci-early: $(BUILD)/5_gpl.odb
	$(call run,openroad -no_init -exit flow/legalize.tcl,legalize)
	signoff run signoff/mud.toml --early $(BUILD)/5_gpl_legal.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# the README's picture of the final layout
.PHONY: picture
picture: $(BUILD)/final.def
	@mkdir -p $(BUILD)/logs
	klayout -zz -r scripts/layout_png.py -rd layout=$(BUILD)/final.def -rd png=runs/layout.png > $(BUILD)/logs/picture.log 2>&1
