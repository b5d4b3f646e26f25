BUILD ?= ../build/model
THREADS ?= 4
CC ?= cc

MESSAGE_FAULTS := 1 2 3 4
PICK_FAULTS := 1 2 3 4 5

SHIPPED := $(BUILD)/rob_messages-0.log $(BUILD)/rob_pick-0.log
FAULTS := $(MESSAGE_FAULTS:%=$(BUILD)/rob_messages-%.log) $(PICK_FAULTS:%=$(BUILD)/rob_pick-%.log)

model = $(word 1,$(subst -, ,$*))
fault = $(word 2,$(subst -, ,$*))

.PHONY: model model-faults

model: $(SHIPPED)

model-faults: $(FAULTS)

# FAULT 0 must pass, every other setting must end in a counterexample
$(BUILD)/%.log: rob_messages.m rob_pick.m
	@mkdir -p $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $(fault);/' $(model).m > $(BUILD)/$*.m
	rumur --quiet --colour off --threads $(THREADS) -o $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@if [ $(fault) = 0 ]; then \
	  $(BUILD)/$* > $@.run || { grep -a -A2 "error trace for\|violated" $@.run; echo "FAIL $*"; exit 1; }; \
	else \
	  if $(BUILD)/$* > $@.run || ! grep -a -q "error(s) found" $@.run; then echo "FAIL $*: no counterexample"; exit 1; fi; \
	  grep -a -A2 "error trace for\|violated" $@.run | grep -a -v "^--\|^$$"; \
	fi
	@echo "PASS $* $$(grep -a "states, .* rules fired" $@.run | sed "s/^[[:space:]]*//")"
	@mv $@.run $@
