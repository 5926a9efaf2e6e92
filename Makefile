# refx: build, test and sign-off

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk

CONFIG = signoff/refx.toml
STEPPING ?= a0

.PHONY: all bench ci signoff clean

all: signoff

build:
	mkdir -p build

# bench on the RTL, through the sign-off command
bench: | build
	$(SIGNOFF) run $(CONFIG) -D stepping=$(STEPPING) --only lock,design,bench --out build/signoff/bench

clean:
	rm -rf build/flow build/signoff build/checks
