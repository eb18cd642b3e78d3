#ifndef OVC_CHECK_H
#define OVC_CHECK_H

#include <stdio.h>

#include "ovc_model.h"

/* Shots of one or more figures held to the corrected polygon */
struct ovc_check {
    long figures;
    long shots;
    long beyond_axis;            /* corner beyond t + 1 in x or y */
    long beyond_distance;        /* corner beyond t + 1 in straight distance */
    long uncovered;              /* inner points without a shot */
    long overlapped;             /* inner points under two shots */
    double worst_axis;           /* largest excess over t + 1, steps */
    double worst_distance;
};

/* Returns nonzero when a shot corner lies further than t + 1 from the
   polygon in straight distance, or an inner point is not covered exactly
   once. Corners beyond t + 1 per axis are counted as well. */
int ovc_check_figure(const struct ovc_result *result, const struct ovc_shot *shot, size_t count,
                     uint32_t tolerance, uint64_t seed, struct ovc_check *total, FILE *report);

#endif
