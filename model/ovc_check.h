#ifndef OVC_CHECK_H
#define OVC_CHECK_H

#include <stdio.h>

#include "ovc_model.h"

/* Shots of one or more figures held to the corrected polygon */
struct ovc_check {
    long figures;
    long shots;
    long side_misses;            /* exposed shot sides outside every band */
    long edge_misses;            /* exposed shot bottoms and tops outside every band */
    long overlaps;               /* pairs of shots of one figure that overlap */
    long samples;                /* inner points tried */
    long uncovered;              /* inner points without a shot */
    double worst_excess;         /* largest error beyond t + 1, steps */
};

/* Returns nonzero when the shots of one figure break the tolerance rule.
   Every part of a shot edge that no other shot of the figure meets must lie
   within t + 1 steps of the outline, measured in x from a side's line or in
   y from the bottom or top edge's line, inside that side's or edge's extent
   widened by t + 1. Shots must not overlap, and points of the polygon
   further than t + 1 from its outline must be covered. */
int ovc_check_figure(const struct ovc_result *result, const struct ovc_shot *shot, size_t count,
                     uint32_t tolerance, uint64_t seed, struct ovc_check *total, FILE *report);

#endif
