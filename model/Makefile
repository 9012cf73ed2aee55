# Murphi models of the tag and slot protocol and of the slice's completion and drain pipeline

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
THREADS ?= 4
TIMEOUT ?= 300
BUILD ?= ../build/model

CHECKS = messages messages-live pipeline
EXPECTED = below-rule no-quarantine no-waiting-bypass no-same-cycle-bypass separate-rows

.PHONY: all tools $(CHECKS) $(EXPECTED)

all: $(CHECKS) $(EXPECTED)

tools:
	apt-get install -y rumur

# name, model, constant overrides as sed expressions
define verifier
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found: make -C model tools"; exit 1; }
	@mkdir -p $(BUILD)
	sed $(3) $(2) > $(BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A run passes only on a full search without error.
define passes
	$(call verifier,$(1),$(2),$(3))
	@status=0; timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E "cover|states, .* rules fired" $(BUILD)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  grep -A3 "error trace for\|violated" $(BUILD)/$(1).log; echo "$(1): FAIL ($$status)"; exit 1; fi; \
	echo "$(1): PASS"
endef

# A variant that breaks one rule of the design must give the named counterexample.
define fails
	$(call verifier,$(1),$(2),$(3))
	@status=0; timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q $(4) $(BUILD)/$(1).log; then \
	  echo "$(1): expected counterexample not found ($$status)"; exit 1; fi; \
	grep -E "fired\.$$" $(BUILD)/$(1).log | sed 's/^/  /'; \
	echo "$(1): counterexample found as expected"
endef

messages:
	$(call passes,messages,messages.m,-e 's/^  RESETS : .*;/  RESETS : true;/')

# Without resets, so that a reset cannot stand in for draining.
messages-live:
	$(call passes,messages-live,messages.m,-e 's/^  RESETS : .*;/  RESETS : false;/')

pipeline:
	$(call passes,pipeline,pipeline.m,-e 's/^  SLOTS : .*;/  SLOTS : 3;/')

below-rule:
	$(call fails,below-rule,messages.m,-e 's/^  RESETS : .*;/  RESETS : false;/' -e 's/^  SLOTS : .*;/  SLOTS : 3;/',"every request drains")

no-quarantine:
	$(call fails,no-quarantine,messages.m,-e 's/^  QUARANTINE : .*;/  QUARANTINE : false;/',"met a reissued tag")

no-waiting-bypass:
	$(call fails,no-waiting-bypass,pipeline.m,-e 's/^  WAITING_BYPASS : .*;/  WAITING_BYPASS : false;/',"undefined value in entry")

no-same-cycle-bypass:
	$(call fails,no-same-cycle-bypass,pipeline.m,-e 's/^  SAME_CYCLE_BIND_BYPASS : .*;/  SAME_CYCLE_BIND_BYPASS : false;/',"no active entry")

separate-rows:
	$(call fails,separate-rows,pipeline.m,-e 's/^  SHARED_ROW : .*;/  SHARED_ROW : false;/',"exactly one QP list")
