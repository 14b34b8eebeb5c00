; Filter microsequence

; restart check and interval
        age         V_EPOCH, R15
        isub        R14, V_TIME, R14
        jump        RESTART, INIT

; prediction
        fromint.u   R14, R14
        fma         R_PHASE, R_DRIFT, R14, R_PHASE
        fma         R16, R14, R_P33, R_P13
        fma         R_P11, R14, R_P13, R_P11
        fma         R_P01, R14, R_P03, R_P01
        fma         R_P12, R14, R_P23, R_P12
        fma         R_P00, C_Q_GAIN, R14, R_P00
        fma         R_P22, C_Q_DELAY, R14, R_P22
        fma         R_P33, C_Q_DRIFT, R14, R_P33
        fma         R17, R_PHASE, K_INV_TWO_PI, K_NEG_ZERO
        fma         R_P11, R14, R16, R_P11
        round       R17, R17
        fma         R_P11, C_Q_PHASE, R14, R_P11
        mov         R_P13, R16
        fma         R_PHASE, -R17, K_TWO_PI_HIGH, R_PHASE
        fma         R_PHASE, -R17, K_TWO_PI_LOW, R_PHASE
        min         R_PHASE, R_PHASE, K_PI
        max         R_PHASE, R_PHASE, -K_PI

; R22 holds the limit across the wait, so the terms below leave it alone.
; limit of the check of an acquired chain
        fma         R18, R14, C_Q_PHASE, K_NEG_ZERO
        fma         R19, R14, C_Q_GAIN, C_R_PROMPT
        fma         R20, R_GAIN, R_GAIN, K_NEG_ZERO
        fma         R18, R14, R16, R18
        fma         R19, R19, K_ONE, C_R_PROMPT
        fma         R19, R20, R18, R19
        fma         R19, R19, K_PROMPT_LIMIT, K_NEG_ZERO
        fma         R22, R20, K_CHECK_LIMIT, R19
        jump        ALWAYS, TERMS

; initial state
INIT:
        mov         R_GAIN, C_INIT_GAIN
        mov         R_PHASE, C_INIT_PHASE
        mov         R_DELAY, C_INIT_DELAY
        mov         R_DRIFT, C_INIT_DRIFT
        mov         R_P00, C_INIT_VAR_GAIN
        mov         R_P11, C_INIT_VAR_PHASE
        mov         R_P22, C_INIT_VAR_DELAY
        mov         R_P33, C_INIT_VAR_DRIFT
        mov         R_P01, K_ZERO
        mov         R_P02, K_ZERO
        mov         R_P03, K_ZERO
        mov         R_P12, K_ZERO
        mov         R_P13, K_ZERO
        mov         R_P23, K_ZERO

; terms at the predicted state
TERMS:
        sincos      R16, R17, R_PHASE
        seed        R24, R_GAIN
        fromint.s   R26, V_CORR_DELAY
        fma         R25, -R_GAIN, R24, K_ONE
        fma         R24, R24, R25, R24
        fma         R25, -R_GAIN, R24, K_ONE
        fma         R20, R24, R25, R24
        fma         R26, R26, K_FRAC, K_NEG_ZERO
        fma         R21, R_DELAY, K_ONE, -R26
        fma         R18, R_GAIN, R16, K_NEG_ZERO
        fma         R19, R_GAIN, R17, K_NEG_ZERO
        jump        ACQUIRE, ACQUIRE

; accumulators and power guard
        wait
        fromint.acc R14, 6
        fromint.acc R15, 7
        fromint.acc R26, 2
        fromint.acc R27, 3
        flt         R14, C_POWER_FLOOR
        flt         R15, C_POWER_FLOOR
        fromint.acc R28, 0
        fromint.acc R29, 1
        seed        R30, R14
        seed        R31, R15
        jump        LOW, SKIP

; measurement, gate tests, three updates and correction, scheduled as one block
        fma         R23, -R14, R30, K_ONE
        fma         R24, R17, R20, K_NEG_ZERO
        fma         R25, -R15, R31, K_ONE
        fma         R30, R30, R23, R30
        fma         R23, R16, R20, K_NEG_ZERO
        fma         R24, R24, R27, K_NEG_ZERO
        fma         R31, R31, R25, R31
        fma         R14, -R14, R30, K_ONE
        fromint.acc R25, 4
        fma         R23, R23, R26, R24
        fma         R15, -R15, R31, K_ONE
        fma         R30, R30, R14, R30
        fromint.acc R24, 5
        fma         R14, R23, K_ONE, -R25
        fma         R31, R31, R15, R31
        fma         R23, -R24, R30, K_NEG_ZERO
        fma         R15, R25, R30, K_NEG_ZERO
        fma         R27, R_P00, R16, K_NEG_ZERO
        fma         R14, R14, R31, K_NEG_ZERO
        fma         R26, R19, R23, K_NEG_ZERO
        fma         R28, R28, R30, K_NEG_ZERO
        fma         R25, R25, R31, R21
        fma         R27, R_P01, -R19, R27
        fma         R14, R14, K_ONE, -R21
        fma         R26, R18, R15, -R26
        fma         R15, R19, R15, K_NEG_ZERO
        fma         R29, R29, R30, K_NEG_ZERO
        fma         R30, R_P01, R16, K_NEG_ZERO
        fma         R27, R_P02, R26, R27
        fma         R23, R18, R23, R15
        fma         R15, R14, K_GATE, K_NEG_ZERO
        fma         R20, R25, R20, K_NEG_ZERO
        fma         R25, R_P02, R16, K_NEG_ZERO
        fma         R30, R_P11, -R19, R30
        fma         R24, -R24, R31, K_NEG_ZERO
        fma         R15, R14, R15, -C_R_DELAY
        fma         R31, R_P12, -R19, R25
        fma         R25, R_P12, R26, R30
        fma         R30, R16, R27, C_R_PROMPT
        fma         R16, R_P03, R16, K_NEG_ZERO
        flt.raised  R_P22, R15
        max         R_P22, R_P22, R15
        fma         R15, -R19, R25, R30
        fma         R31, R_P22, R26, R31
        fma         R30, R21, R26, R18
        fma         R16, R_P13, -R19, R16
        fma         R21, R21, R23, R19
        fma         R15, R26, R31, R15
        fma         R28, R28, K_ONE, -R30
        fma         R19, R_P23, R26, R16
        fma         R29, R29, K_ONE, -R21
        max         R15, R15, C_INNOV_MIN
        fma         R30, R28, R28, K_NEG_ZERO
        seed        R16, R15
        fma         R21, -R15, R16, K_ONE
        fma         R15, R29, R29, R30
        fma         R16, R16, R21, R16
        flt.mismatch R22, R15
        fma         R21, R27, R16, K_NEG_ZERO
        fma         R15, R25, R16, K_NEG_ZERO
        fma         R22, R31, R16, K_NEG_ZERO
        fma         R26, R19, R16, K_NEG_ZERO
        fma         R30, R30, R16, K_NEG_ZERO
        fma         R16, R20, R21, K_NEG_ZERO
        fma         R_P00, -R21, R27, R_P00
        fma         R27, R17, R21, K_NEG_ZERO
        fma         R_P01, -R21, R25, R_P01
        fma         R_P02, -R21, R31, R_P02
        fma         R_P03, -R21, R19, R_P03
        fma         R_P11, -R15, R25, R_P11
        fma         R_P12, -R15, R31, R_P12
        fma         R_P13, -R15, R19, R_P13
        fma         R_P22, -R22, R31, R_P22
        fma         R_P23, -R22, R19, R_P23
        fma         R_P33, -R26, R19, R_P33
        fma         R16, R24, R15, R16
        fma         R25, R18, R15, R27
        floor       
        fma         R31, R_P00, R17, K_NEG_ZERO
        fma         R19, R_P01, R17, K_NEG_ZERO
        fma         R27, R_P02, R17, K_NEG_ZERO
        fma         R15, R15, R28, R_PHASE
        fma         R25, R23, R22, R25
        fma         R31, R_P01, R18, R31
        fma         R19, R_P11, R18, R19
        fma         R27, R_P12, R18, R27
        fma         R29, -R25, R28, R29
        fma         R25, R_P02, R23, R31
        fma         R31, R_P12, R23, R19
        fma         R19, R_P22, R23, R27
        fma         R27, R_P03, R17, K_NEG_ZERO
        fma         R17, R17, R25, C_R_PROMPT
        fma         R16, K_ONE, R22, R16
        fma         R_GAIN, R21, R28, R_GAIN
        fma         R21, R_P13, R18, R27
        fma         R18, R18, R31, R17
        fma         R17, R15, K_INV_TWO_PI, K_NEG_ZERO
        fma         R27, R29, R29, K_NEG_ZERO
        fma         R_DELAY, R22, R28, R_DELAY
        fma         R22, R23, R19, R18
        fma         R23, R_P23, R23, R21
        round       R17, R17
        fma         R_DRIFT, R26, R28, R_DRIFT
        fma         R_PHASE, -R17, K_TWO_PI_HIGH, R15
        max         R22, R22, C_INNOV_MIN
        fma         R14, -R16, R28, R14
        seed        R18, R22
        fma         R_PHASE, -R17, K_TWO_PI_LOW, R_PHASE
        fma         R21, -R22, R18, K_ONE
        fma         R18, R18, R21, R18
        min         R_PHASE, R_PHASE, K_PI
        max         R_PHASE, R_PHASE, -K_PI
        fma         R15, R25, R18, K_NEG_ZERO
        fma         R16, R31, R18, K_NEG_ZERO
        fma         R28, R19, R18, K_NEG_ZERO
        fma         R17, R23, R18, K_NEG_ZERO
        fma         R22, R20, R15, K_NEG_ZERO
        fma         R30, R27, R18, R30
        fma         R_P00, -R15, R25, R_P00
        fma         R_P01, -R15, R31, R_P01
        fma         R_P02, -R15, R19, R_P02
        fma         R_P03, -R15, R23, R_P03
        fma         R_P11, -R16, R31, R_P11
        fma         R_P12, -R16, R19, R_P12
        fma         R_P13, -R16, R23, R_P13
        fma         R_P22, -R28, R19, R_P22
        fma         R_P23, -R28, R23, R_P23
        fma         R_P33, -R17, R23, R_P33
        fma         R22, R24, R16, R22
        flt.outside K_PROMPT_LIMIT, R30
        fma         R30, R30, K_PROMPT_LIMIT, K_NEG_ZERO
        fma         R30, R30, K_GATE, K_NEG_ZERO
        flt.unsettled K_PROMPT_LIMIT, R30
        floor       
        fma         R21, R_P00, R20, K_NEG_ZERO
        fma         R18, R_P01, R20, K_NEG_ZERO
        fma         R25, R_P02, R20, K_NEG_ZERO
        fma         R16, R16, R29, R_PHASE
        fma         R31, R_P01, R24, R21
        fma         R19, R_P11, R24, R18
        fma         R23, R_P12, R24, R25
        fma         R30, R_P03, R20, K_NEG_ZERO
        fma         R21, R_P02, K_ONE, R31
        fma         R18, R_P12, K_ONE, R19
        fma         R25, R_P22, K_ONE, R23
        fma         R31, R16, K_INV_TWO_PI, K_NEG_ZERO
        fma         R20, R20, R21, C_R_DELAY
        fma         R30, R_P13, R24, R30
        fma         R22, K_ONE, R28, R22
        fma         R_DRIFT, R17, R29, R_DRIFT
        fma         R24, R24, R18, R20
        round       R31, R31
        fma         R19, R_P23, K_ONE, R30
        fma         R_PHASE, -R31, K_TWO_PI_HIGH, R16
        fma         R23, K_ONE, R25, R24
        fma         R14, -R22, R29, R14
        fromint.u   R17, C_APPLY_OFFSET
        fma         R_PHASE, -R31, K_TWO_PI_LOW, R_PHASE
        fma         R_GAIN, R15, R29, R_GAIN
        max         R23, R23, C_INNOV_MIN
        fma         R_DELAY, R28, R29, R_DELAY
        seed        R20, R23
        min         R_PHASE, R_PHASE, K_PI
        fma         R30, -R23, R20, K_ONE
        max         R_PHASE, R_PHASE, -K_PI
        fma         R20, R20, R30, R20
        fma         R16, R18, R20, K_NEG_ZERO
        fma         R24, R19, R20, K_NEG_ZERO
        fma         R22, R21, R20, K_NEG_ZERO
        fma         R31, R25, R20, K_NEG_ZERO
        fma         R15, R16, R14, R_PHASE
        fma         R_DRIFT, R24, R14, R_DRIFT
        fma         R_GAIN, R22, R14, R_GAIN
        fma         R_DELAY, R31, R14, R_DELAY
        fma         R_P00, -R22, R21, R_P00
        fma         R17, R_DRIFT, R17, R15
        fma         R_P01, -R22, R18, R_P01
        seed        R28, R_GAIN
        fma         R_P02, -R22, R25, R_P02
        fma         R29, R17, K_INV_TWO_PI, K_NEG_ZERO
        fma         R23, -R_GAIN, R28, K_ONE
        fma         R_P03, -R22, R19, R_P03
        fma         R_P11, -R16, R18, R_P11
        fma         R_P12, -R16, R25, R_P12
        round       R29, R29
        fma         R28, R28, R23, R28
        fma         R30, -R29, K_TWO_PI_HIGH, R17
        fma         R_P13, -R16, R19, R_P13
        fma         R_P22, -R31, R25, R_P22
        fma         R20, -R_GAIN, R28, K_ONE
        fma         R14, -R29, K_TWO_PI_LOW, R30
        fma         R_P23, -R31, R19, R_P23
        fma         R_P33, -R24, R19, R_P33
        fma         R21, R28, R20, R28
        sincos      R14, R22, R14
        floor       
        fma         R18, R15, K_INV_TWO_PI, K_NEG_ZERO
        tofix       O_DELAY, -R_DELAY, 8, 0
        iadd        O_TIME, V_TIME, C_APPLY_OFFSET
        round       R18, R18
        fma         R_PHASE, -R18, K_TWO_PI_HIGH, R15
        fma         R_PHASE, -R18, K_TWO_PI_LOW, R_PHASE
        min         R_PHASE, R_PHASE, K_PI
        max         R_PHASE, R_PHASE, -K_PI
        fma         R27, -R22, R21, K_NEG_ZERO
        fma         R26, R14, R21, K_NEG_ZERO
        tofix       O_GAIN_Q, R27, 14, 0
        tofix       O_GAIN_I, R26, 14, 0
        end         

; acquisition
ACQUIRE:
        wait
        fromint.acc R14, 6
        fromint.acc R15, 7
        fromint.acc R26, 2
        fromint.acc R27, 3
        flt         R14, C_POWER_FLOOR
        flt         R15, C_POWER_FLOOR
        fromint.acc R24, 4
        fromint.acc R25, 5
        fromint.acc R28, 0
        fromint.acc R29, 1
        seed        R30, R14
        seed        R31, R15
        jump        LOW, SKIP
        fma         R16, -R14, R30, K_ONE
        fma         R17, -R15, R31, K_ONE
        fma         R30, R30, R16, R30
        fma         R31, R31, R17, R31
        fma         R16, -R14, R30, K_ONE
        fma         R17, -R15, R31, K_ONE
        fma         R30, R30, R16, R30
        fma         R31, R31, R17, R31
        fma         R28, R28, R30, K_NEG_ZERO
        fma         R29, R29, R30, K_NEG_ZERO
        polar       R_GAIN, R_PHASE, R28, R29
        fma         R14, R_GAIN, R_GAIN, K_NEG_ZERO
        seed        R15, R14
        fma         R16, -R14, R15, K_ONE
        fma         R15, R15, R16, R15
        fma         R16, -R14, R15, K_ONE
        fma         R15, R15, R16, R15
        fma         R22, R28, R15, K_NEG_ZERO
        fma         R23, R29, R15, K_NEG_ZERO
        fma         R20, R_GAIN, R15, K_NEG_ZERO
        fma         R27, R23, R27, K_NEG_ZERO
        fma         R26, R22, R26, R27
        fma         R26, R26, K_ONE, -R24
        fma         R27, R24, R31, R21
        fma         R25, -R25, R31, K_NEG_ZERO
        fma         R26, R26, R31, K_NEG_ZERO
        fma         R27, R27, R20, K_NEG_ZERO
        fma         R26, R26, K_ONE, -R21
        fma         R14, R_P00, R27, K_NEG_ZERO
        fma         R15, R_P01, R27, K_NEG_ZERO
        fma         R20, R_P02, R27, K_NEG_ZERO
        fma         R21, R_P03, R27, K_NEG_ZERO
        fma         R14, R_P01, R25, R14
        fma         R15, R_P11, R25, R15
        fma         R20, R_P12, R25, R20
        fma         R21, R_P13, R25, R21
        fromint.u   R19, C_APPLY_OFFSET
        fma         R14, R_P02, K_ONE, R14
        fma         R15, R_P12, K_ONE, R15
        fma         R20, R_P22, K_ONE, R20
        fma         R21, R_P23, K_ONE, R21
        fma         R23, R27, R14, C_R_DELAY
        fma         R23, R25, R15, R23
        fma         R23, K_ONE, R20, R23
        max         R23, R23, C_INNOV_MIN
        seed        R30, R23
        fma         R28, -R23, R30, K_ONE
        fma         R30, R30, R28, R30
        fma         R16, R14, R30, K_NEG_ZERO
        fma         R22, R15, R30, K_NEG_ZERO
        fma         R17, R20, R30, K_NEG_ZERO
        fma         R18, R21, R30, K_NEG_ZERO
        fma         R_GAIN, R16, R26, R_GAIN
        fma         R_DELAY, R17, R26, R_DELAY
        fma         R_DRIFT, R18, R26, R_DRIFT
        fma         R24, R22, R26, R_PHASE
        fma         R_P00, -R16, R14, R_P00
        fma         R_P01, -R16, R15, R_P01
        fma         R_P02, -R16, R20, R_P02
        fma         R_P03, -R16, R21, R_P03
        fma         R_P11, -R22, R15, R_P11
        fma         R_P12, -R22, R20, R_P12
        fma         R_P13, -R22, R21, R_P13
        fma         R_P22, -R17, R20, R_P22
        fma         R_P23, -R17, R21, R_P23
        fma         R_P33, -R18, R21, R_P33

; correction after an acquisition
        fma         R30, R_DRIFT, R19, R24
        seed        R14, R_GAIN
        fma         R28, R30, K_INV_TWO_PI, K_NEG_ZERO
        round       R28, R28
        fma         R30, -R28, K_TWO_PI_HIGH, R30
        fma         R30, -R28, K_TWO_PI_LOW, R30
        fma         R15, -R_GAIN, R14, K_ONE
        fma         R14, R14, R15, R14
        fma         R15, -R_GAIN, R14, K_ONE
        sincos      R16, R17, R30
        fma         R14, R14, R15, R14
        floor
        fma         R23, R24, K_INV_TWO_PI, K_NEG_ZERO
        round       R23, R23
        fma         R_PHASE, -R23, K_TWO_PI_HIGH, R24
        fma         R_PHASE, -R23, K_TWO_PI_LOW, R_PHASE
        min         R_PHASE, R_PHASE, K_PI
        max         R_PHASE, R_PHASE, -K_PI
        iadd        O_TIME, V_TIME, C_APPLY_OFFSET
        fma         R26, R16, R14, K_NEG_ZERO
        fma         R27, -R17, R14, K_NEG_ZERO
        tofix       O_GAIN_I, R26, 14, 0
        tofix       O_GAIN_Q, R27, 14, 0
        tofix       O_DELAY, -R_DELAY, 8, 0
        end

; power below the floor
SKIP:
        fromint.u   R19, C_APPLY_OFFSET
        fma         R30, R_DRIFT, R19, R_PHASE
        seed        R14, R_GAIN
        fma         R28, R30, K_INV_TWO_PI, K_NEG_ZERO
        round       R28, R28
        fma         R30, -R28, K_TWO_PI_HIGH, R30
        fma         R30, -R28, K_TWO_PI_LOW, R30
        fma         R15, -R_GAIN, R14, K_ONE
        fma         R14, R14, R15, R14
        fma         R15, -R_GAIN, R14, K_ONE
        sincos      R16, R17, R30
        fma         R14, R14, R15, R14
        iadd        O_TIME, V_TIME, C_APPLY_OFFSET
        fma         R26, R16, R14, K_NEG_ZERO
        fma         R27, -R17, R14, K_NEG_ZERO
        tofix       O_GAIN_I, R26, 14, 0
        tofix       O_GAIN_Q, R27, 14, 0
        tofix       O_DELAY, -R_DELAY, 8, 0
        end
