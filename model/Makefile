SCRATCH ?= $(abspath ../build/model)
THREADS ?= 4
LIMIT ?= 600
CC = gcc
CFLAGS = -O2 -mcx16

deadlock_messages = stuck
deadlock_pipeline = stuttering

# the message model at three slots, credits of 1 or 2 and two packets on each
# channel, where mutants 2 and 3 stall as they cannot at four slots
small = -e 's/^  SLOTS : 4;/  SLOTS : 3;/' -e 's/^  CREDIT : 3;/  CREDIT : 2;/' -e 's/^  POSTED : 3;/  POSTED : 4;/'
size_messages-2 = $(small)
size_messages-3 = $(small)

MUTANTS = $(foreach n,1 2 3 4 5 6 7 8,messages-$(n)) $(foreach n,1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17,pipeline-$(n))

.PHONY: model messages messages-small pipeline mutants rumur_installed $(MUTANTS)

model: messages messages-small pipeline

rumur_installed:
	command -v rumur >/dev/null || (apt-get update -q && apt-get install -y -q rumur)

messages pipeline: rumur_installed
	mkdir -p $(SCRATCH)
	rumur --quiet --threads $(THREADS) --deadlock-detection $(deadlock_$@) --output $(SCRATCH)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(SCRATCH)/$@ $(SCRATCH)/$@.c -lpthread
	sh verify.sh $(SCRATCH)/$@ $(LIMIT) pass

messages-small: rumur_installed
	mkdir -p $(SCRATCH)
	sed $(small) messages.m > $(SCRATCH)/$@.m
	rumur --quiet --threads $(THREADS) --deadlock-detection stuck --output $(SCRATCH)/$@.c $(SCRATCH)/$@.m
	$(CC) $(CFLAGS) -o $(SCRATCH)/$@ $(SCRATCH)/$@.c -lpthread
	sh verify.sh $(SCRATCH)/$@ $(LIMIT) pass

# each mutant breaks one rule and must be caught by a property
mutants: $(MUTANTS)

$(MUTANTS): rumur_installed
	mkdir -p $(SCRATCH)
	sed -e 's/^  MUTANT : 0;/  MUTANT : $(lastword $(subst -, ,$@));/' $(size_$@) $(firstword $(subst -, ,$@)).m > $(SCRATCH)/$@.m
	rumur --quiet --threads $(THREADS) --deadlock-detection $(deadlock_$(firstword $(subst -, ,$@))) --output $(SCRATCH)/$@.c $(SCRATCH)/$@.m
	$(CC) $(CFLAGS) -o $(SCRATCH)/$@ $(SCRATCH)/$@.c -lpthread
	sh verify.sh $(SCRATCH)/$@ $(LIMIT) fail
