SCRATCH ?= $(abspath ../build/model)
THREADS ?= 2
LIMIT ?= 300
CC = gcc
CFLAGS = -O2 -mcx16

deadlock_messages = stuck
deadlock_pipeline = stuttering
MUTANTS = $(foreach n,1 2 3 4 5 6,messages-$(n)) $(foreach n,1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16,pipeline-$(n))

.PHONY: model messages pipeline mutants rumur_installed $(MUTANTS)

model: messages pipeline

rumur_installed:
	command -v rumur >/dev/null || (apt-get update -q && apt-get install -y -q rumur)

messages pipeline: rumur_installed
	mkdir -p $(SCRATCH)
	rumur --quiet --threads $(THREADS) --deadlock-detection $(deadlock_$@) --output $(SCRATCH)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(SCRATCH)/$@ $(SCRATCH)/$@.c -lpthread
	sh verify.sh $(SCRATCH)/$@ $(LIMIT) pass

# each mutant breaks one rule and must be caught by a property
mutants: $(MUTANTS)

$(MUTANTS): rumur_installed
	mkdir -p $(SCRATCH)
	sed 's/^  MUTANT : 0;/  MUTANT : $(lastword $(subst -, ,$@));/' $(firstword $(subst -, ,$@)).m > $(SCRATCH)/$@.m
	rumur --quiet --threads $(THREADS) --deadlock-detection $(deadlock_$(firstword $(subst -, ,$@))) --output $(SCRATCH)/$@.c $(SCRATCH)/$@.m
	$(CC) $(CFLAGS) -o $(SCRATCH)/$@ $(SCRATCH)/$@.c -lpthread
	sh verify.sh $(SCRATCH)/$@ $(LIMIT) fail
