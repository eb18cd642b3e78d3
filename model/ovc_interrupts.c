#include "ovc_model.h"

/* RESETS */
void ovc_interrupts_reset_core(struct ovc_interrupts *state)
{
    state->stall_event = 0;
    state->stall_flag = 0;
}

void ovc_interrupts_reset_axi(struct ovc_interrupts *state)
{
    state->enable = 0;
    state->status = 0;
    state->irq = 0;
}

/* ONE CORE EDGE */
void ovc_interrupts_edge(struct ovc_interrupts *state, const struct ovc_core_edge *edge)
{
    int stall = edge->shot_valid && !edge->shot_ready;

    /* The AXI registers take the stall flag as it stood before this edge */
    if (edge->axi_edge) {
        int low_byte = edge->write && (edge->strobe & 1u);
        uint32_t events = edge->core_flags & (OVC_IRQ_FIELD_DONE | OVC_IRQ_TEST_DONE | OVC_IRQ_ERROR);
        uint32_t clear = 0;

        if (state->stall_flag)
            events |= OVC_IRQ_SHOT_STALL;
        if (low_byte && edge->address == OVC_REG_IRQ_ENABLE)
            state->enable = edge->data & OVC_IRQ_BITS;
        if (low_byte && edge->address == OVC_REG_IRQ_STATUS)
            clear = edge->data & OVC_IRQ_BITS;
        state->status = (state->status & ~clear) | events;
        state->irq = (state->status & state->enable) != 0;
    }

    state->stall_flag = stall || state->stall_event;
    state->stall_event = stall;
}
