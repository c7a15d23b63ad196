# Replay protocol models

BUILD   ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300
export BUILD THREADS TIMEOUT

LINK_WIDE = -e 's/SEQ_N      : 4;/SEQ_N      : 8;/' -e 's/WINDOW     : 2;/WINDOW     : 4;/' \
            -e 's/BUF_FRAMES : 2;/BUF_FRAMES : 4;/' -e 's/DATA_N     : 8;/DATA_N     : 16;/' \
            -e 's/FWD_CAP    : 2;/FWD_CAP    : 3;/' -e 's/BACK_CAP   : 2;/BACK_CAP   : 3;/'
PIPE_WIDE = -e 's/SEQ_N       : 4;/SEQ_N       : 8;/' -e 's/BUF_FRAMES  : 2;/BUF_FRAMES  : 4;/' \
            -e 's/WINDOW      : 2;/WINDOW      : 4;/' -e 's/FRAME_WORDS : 2;/FRAME_WORDS : 3;/'
LINK_MUTANT = -e 's/MUTANT     : 0;/MUTANT     : $(1);/'
LINK_RESET  = -e 's/RESET_MODE : 0;/RESET_MODE : $(1);/'
PIPE_MUTANT = -e 's/MUTANT      : 0;/MUTANT      : $(1);/'
TRAINING_UNSETTLED = -e 's/^  settled -> link_up();/  true;/'
TRAINING_MUTANT = -e 's/MUTANT    : 0;/MUTANT    : $(1);/' $(TRAINING_UNSETTLED)

CHECKS = link link_wide link_reset link_go_back_n pipe pipe_wide training
MUTANTS = link_m1 link_m3 link_m4 link_window link_reset_sender link_reset_receiver \
          link_reset_in_flight pipe_m1 pipe_m2 pipe_m3 pipe_m4 pipe_m5 training_m1 training_m2
MISSES = training_settled

.PHONY: model clean $(CHECKS) $(MUTANTS) $(MISSES)

model: $(CHECKS) $(MUTANTS) $(MISSES)
	@echo "[model] all runs as expected, with the listed miss $(MISSES)"

clean:
	rm -rf $(BUILD)

# design sizes that must pass
link:
	./check.sh $@ replay_link.m pass
link_wide:
	./check.sh $@ replay_link.m pass $(LINK_WIDE)
link_reset:
	./check.sh $@ replay_link.m pass $(call LINK_RESET,1)
link_go_back_n:
	./check.sh $@ replay_link.m pass -e 's/WINDOW     : 2;/WINDOW     : 3;/' \
	  -e 's/BUF_FRAMES : 2;/BUF_FRAMES : 4;/' -e 's|^  outstanding() <= SEQ_N / 2;|  true;|'
pipe:
	./check.sh $@ replay_pipe.m pass
pipe_wide:
	./check.sh $@ replay_pipe.m pass $(PIPE_WIDE)
training:
	./check.sh $@ link_training.m pass $(TRAINING_UNSETTLED)

# rejected alternatives that must fail
link_m1:
	./check.sh $@ replay_link.m 'replay reads a released entry' $(call LINK_MUTANT,1)
link_m3:
	./check.sh $@ replay_link.m 'liveness property' $(call LINK_MUTANT,3)
link_m4:
	./check.sh $@ replay_link.m 'frame delivered out of order' $(call LINK_MUTANT,4)
link_window:
	./check.sh $@ replay_link.m 'window never exceeds half' \
	  -e 's/WINDOW     : 2;/WINDOW     : 3;/' -e 's/BUF_FRAMES : 2;/BUF_FRAMES : 4;/'
link_reset_sender:
	./check.sh $@ replay_link.m 'frame delivered out of order' $(call LINK_RESET,2)
link_reset_receiver:
	./check.sh $@ replay_link.m 'frame delivered out of order' $(call LINK_RESET,3)
link_reset_in_flight:
	./check.sh $@ replay_link.m 'frame delivered out of order' $(call LINK_RESET,4)
pipe_m1:
	./check.sh $@ replay_pipe.m 'two queue writes in one cycle' $(call PIPE_MUTANT,1)
pipe_m2:
	./check.sh $@ replay_pipe.m 'replay pointer inside the window' $(call PIPE_MUTANT,2)
pipe_m3:
	./check.sh $@ replay_pipe.m 'output queue overflow' $(call PIPE_MUTANT,3)
pipe_m4:
	./check.sh $@ replay_pipe.m 'new frame overwrites an unacknowledged entry' $(call PIPE_MUTANT,4)
pipe_m5:
	./check.sh $@ replay_pipe.m 'frame words out of order' $(call PIPE_MUTANT,5)

# The training runs other than training_settled leave out the settled-link check, which the design
# fails, so that each stops at its own error.
training_m1:
	./check.sh $@ link_training.m 'lone TS2 followed by IDLE is taken as TS2" not hit' $(call TRAINING_MUTANT,1)
training_m2:
	./check.sh $@ link_training.m 'deadlock' $(call TRAINING_MUTANT,2)

# listed miss: a lane can come up on a TS2 from before the far end's restart and retrain once
training_settled:
	./check.sh $@ link_training.m 'invariant "no retrain once the link has settled" failed'
