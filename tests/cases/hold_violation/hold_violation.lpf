# ---------------------------------------------------------------
# hold_violation.lpf    Pins of the hold violation case
# ---------------------------------------------------------------

LOCATE COMP "clk"    SITE "AD1";
LOCATE COMP "select" SITE "AK32";
LOCATE COMP "d"      SITE "AL28";
LOCATE COMP "q"      SITE "AK28";
FREQUENCY PORT "clk" 100 MHz;
