# Hand-off release

# Choose the release whose views make handoff builds: 1.4 by default, 1.3, 1.2, 1.1 or 1.0 to rebuild an earlier one
HANDOFF_RELEASE ?= 1.4

ifeq ($(HANDOFF_RELEASE),1.4)

# Take both levels from release 1.4's databases, with their own sign-off runs and hold and crossing
# reports. The report folders are those of eco4/checks.mk, which is read later, so these stay recursive.
HANDOFF_LAYOUT_eom_channel := build/eom_channel_eco4
HANDOFF_LAYOUT_shaula_eom := build/shaula_eom_eco4
LAYOUT_RUN_eom_channel ?= ch-eco4-1
LAYOUT_RUN_shaula_eom ?= top-eco4-3
HANDOFF_SIGNOFF_eom_channel ?= build/signoff/eom_channel_eco4
HANDOFF_SIGNOFF_shaula_eom ?= build/signoff/shaula_eom_eco4
HOLD_REPORT ?= $(ECO4_VERIF)/hold/hold_report.txt
HOLD_REPORT_TARGET ?= eco4-hold-report
CROSSING_SUMMARY ?= $(ECO4_VERIF)/crossings/summary.txt
CROSSING_REPORT_TARGET ?= eco4-crossing-report

else ifeq ($(HANDOFF_RELEASE),1.3)

# Keep release 1.3's views apart from the current release's
HANDOFF ?= build/handoff_1.3
HANDOFF_WORK ?= build/handoff_1.3_work

# Take both levels from release 1.3's databases, with their own sign-off runs and hold and crossing
# reports. The report folders are those of eco3/checks.mk, which is read later, so these stay recursive.
HANDOFF_LAYOUT_eom_channel := build/eom_channel_eco3
HANDOFF_LAYOUT_shaula_eom := build/shaula_eom_eco3
LAYOUT_RUN_eom_channel ?= ch-eco3-1
LAYOUT_RUN_shaula_eom ?= top-eco3-1
HANDOFF_SIGNOFF_eom_channel ?= build/signoff/eom_channel_eco3
HANDOFF_SIGNOFF_shaula_eom ?= build/signoff/shaula_eom_eco3
HOLD_REPORT ?= $(ECO3_VERIF)/hold/hold_report.txt
HOLD_REPORT_TARGET ?= eco3-hold-report
CROSSING_SUMMARY ?= $(ECO3_VERIF)/crossings/summary.txt
CROSSING_REPORT_TARGET ?= eco3-crossing-report

else ifeq ($(HANDOFF_RELEASE),1.2)

# Keep release 1.2's views apart from the current release's
HANDOFF ?= build/handoff_1.2
HANDOFF_WORK ?= build/handoff_1.2_work

# Take both levels from the spare databases, with their own sign-off runs and the spare levels' hold and
# crossing reports. The report folders are those of eco2/checks.mk, which is read later, so these stay recursive.
HANDOFF_LAYOUT_eom_channel := build/eom_channel_eco2
HANDOFF_LAYOUT_shaula_eom := build/shaula_eom_eco2
LAYOUT_RUN_eom_channel ?= ch-eco2-1
LAYOUT_RUN_shaula_eom ?= top-eco2-1
HANDOFF_SIGNOFF_eom_channel ?= build/signoff/eom_channel_eco2
HANDOFF_SIGNOFF_shaula_eom ?= build/signoff/shaula_eom_eco2
HOLD_REPORT ?= $(ECO2_HOLD)/hold_report.txt
HOLD_REPORT_TARGET ?= eco2-hold-report
CROSSING_SUMMARY ?= $(ECO2_CROSSING)/summary.txt
CROSSING_REPORT_TARGET ?= eco2-crossing-report

else ifeq ($(HANDOFF_RELEASE),1.1)

# Keep release 1.1's views apart from the current release's
HANDOFF ?= build/handoff_1.1
HANDOFF_WORK ?= build/handoff_1.1_work

# Take the top from the ECO's layout, its sign-off run and the ECO's own hold and crossing reports
# The report folders are those of eco/checks.mk, which is read later, so these stay recursive.
HANDOFF_LAYOUT_shaula_eom := build/shaula_eom_eco1
LAYOUT_RUN_shaula_eom ?= top-eco1-1
HANDOFF_SIGNOFF_shaula_eom ?= build/signoff/shaula_eom_eco1
HOLD_REPORT ?= $(ECO1_HOLD)/hold_report.txt
HOLD_REPORT_TARGET ?= eco1-hold-report
CROSSING_SUMMARY ?= $(ECO1_CROSSING)/summary.txt
CROSSING_REPORT_TARGET ?= eco1-crossing-report

else ifeq ($(HANDOFF_RELEASE),1.0)

# Keep release 1.0's views apart from the current release's
HANDOFF ?= build/handoff_1.0
HANDOFF_WORK ?= build/handoff_1.0_work

else
$(error HANDOFF_RELEASE must be 1.0, 1.1, 1.2, 1.3 or 1.4, not '$(HANDOFF_RELEASE)')
endif
