BUILD := ../build/model
CASES := ../tests/cases
CC := cc
CFLAGS := -O2 -std=c99 -Wall -Wextra
LDLIBS := -lm

GENERATOR := $(BUILD)/ovc_cases
SELFTEST := $(BUILD)/ovc_selftest

.PHONY: all cases check selftest tolerance compare clean

all: $(GENERATOR) $(SELFTEST)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.o: %.c ovc_model.h ovc_check.h | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(GENERATOR): $(BUILD)/ovc_cases.o $(BUILD)/ovc_check.o $(BUILD)/ovc_model.o
	$(CC) $(CFLAGS) $^ -o $@ $(LDLIBS)

$(SELFTEST): $(BUILD)/ovc_selftest.o $(BUILD)/ovc_check.o $(BUILD)/ovc_model.o $(BUILD)/ovc_interrupts.o
	$(CC) $(CFLAGS) $^ -o $@ $(LDLIBS)

# VECTORS
cases: $(GENERATOR)
	rm -rf $(CASES)
	mkdir -p $(CASES)
	$(GENERATOR) $(CASES)

# CHECKS
check: selftest compare

tolerance: $(SELFTEST)
	$(SELFTEST) random 4000

selftest: $(SELFTEST)
	$(SELFTEST)

compare: $(GENERATOR)
	rm -rf $(BUILD)/cases
	$(GENERATOR) $(BUILD)/cases
	diff -r $(BUILD)/cases $(CASES)
	@echo "tests/cases matches the generator"

clean:
	rm -rf $(BUILD)
