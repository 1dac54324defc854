# Simulator commands of the project's own checks

# Four-state run: file list and top module follow, then plusargs
FOUR_STATE_SIM = bash tools/four_state_sim.sh

# Two-state build that dumps switching activity: build folder, top module and file list follow
ACTIVITY_BUILD = bash tools/activity_build.sh
