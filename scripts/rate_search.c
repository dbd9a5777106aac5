// ============================================================
// rate_search.c   worst scanner cycles against covered quads
// ============================================================

#include <math.h>
#include <stdio.h>
#include <stdlib.h>

typedef long long wide;

// sample offsets in eighths of a pixel
static const int SAMPLE_X[4] = {3, 7, 1, 5};
static const int SAMPLE_Y[4] = {1, 3, 5, 7};

typedef struct {
    wide a[3];
    wide b[3];
    wide c[3];
    int  x_min;
    int  x_max;
    int  y_min;
    int  y_max;
    int  live;
} triangle;

// ------------------------------------------------------------
// Triangle fields, as the reference model forms them
// ------------------------------------------------------------

static int clamp_pixel(int value)
{
    return value < 0 ? 0 : value > 15 ? 15 : value;
}

static triangle make_triangle(const wide x[3], const wide y[3])
{
    triangle t = {0};
    wide area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
    int  sign = area < 0 ? -1 : 1;

    if (area == 0)
        return t;

    for (int i = 0; i < 3; i++) {
        int j = (i + 1) % 3;
        t.a[i] = sign * (y[i] - y[j]);
        t.b[i] = sign * (x[j] - x[i]);
        t.c[i] = sign * (x[i] * y[j] - x[j] * y[i]);
    }

    int low_x = (int)(x[0] >> 8), high_x = low_x;
    int low_y = (int)(y[0] >> 8), high_y = low_y;
    for (int i = 1; i < 3; i++) {
        int px = (int)(x[i] >> 8);
        int py = (int)(y[i] >> 8);
        low_x  = px < low_x  ? px : low_x;
        high_x = px > high_x ? px : high_x;
        low_y  = py < low_y  ? py : low_y;
        high_y = py > high_y ? py : high_y;
    }
    if (high_x < 0 || low_x > 15 || high_y < 0 || low_y > 15)
        return t;

    t.x_min = clamp_pixel(low_x);
    t.x_max = clamp_pixel(high_x);
    t.y_min = clamp_pixel(low_y);
    t.y_max = clamp_pixel(high_y);
    t.live  = 1;
    return t;
}

// ------------------------------------------------------------
// Edge, extent and sample tests
// ------------------------------------------------------------

// inside on E > 0, or E = 0 on a top or left edge
static int inside(const triangle *t, int i, wide x, wide y)
{
    wide value = t->a[i] * x + t->b[i] * y + t->c[i];
    int top_left = t->a[i] > 0 || (t->a[i] == 0 && t->b[i] > 0);
    return value > 0 || (value == 0 && top_left);
}

// A region is `pixels` wide from pixel column x0 in block row by. It passes
// when its sample extent passes every edge and it meets the box.
static int region_passes(const triangle *t, int x0, int pixels, int by)
{
    if (x0 > t->x_max || x0 + pixels - 1 < t->x_min)
        return 0;
    for (int i = 0; i < 3; i++) {
        wide x = 256 * x0 + (t->a[i] > 0 ? 256 * pixels - 32 : 32);
        wide y = 1024 * by + (t->b[i] > 0 ? 992 : 32);
        if (!inside(t, i, x, y))
            return 0;
    }
    return 1;
}

static int covered_quads(const triangle *t)
{
    int count = 0;

    for (int quad = 0; quad < 64; quad++) {
        int covered = 0;
        for (int p = 0; p < 4 && !covered; p++) {
            int px = 2 * (quad % 8) + p % 2;
            int py = 2 * (quad / 8) + p / 2;
            if (px < t->x_min || px > t->x_max || py < t->y_min || py > t->y_max)
                continue;
            for (int s = 0; s < 4 && !covered; s++) {
                wide x = 256 * px + 32 * SAMPLE_X[s];
                wide y = 256 * py + 32 * SAMPLE_Y[s];
                covered = inside(t, 0, x, y) && inside(t, 1, x, y) && inside(t, 2, x, y);
            }
        }
        count += covered;
    }
    return count;
}

// ------------------------------------------------------------
// Scanner cycles of one triangle
// ------------------------------------------------------------

// Regions are blocks (width 4) or half blocks (width 2). A row without a
// passing region takes a cycle. Otherwise each cycle issues the first
// passing region left with up to `group - 1` passing east neighbours.
static int scan_cycles(const triangle *t, int width, int group)
{
    int regions = 16 / width;
    int cycles  = 0;

    for (int by = t->y_min >> 2; by <= t->y_max >> 2; by++) {
        int passes[9] = {0};
        int any = 0;

        for (int n = 0; n < regions; n++) {
            passes[n] = region_passes(t, width * n, width, by);
            any |= passes[n];
        }
        if (!any) {
            cycles++;
            continue;
        }
        for (int n = 0; n < regions; n++) {
            if (!passes[n])
                continue;
            int taken = 1;
            while (taken < group && passes[n + taken])
                taken++;
            cycles++;
            n += taken - 1;
        }
    }
    return cycles;
}

// ------------------------------------------------------------
// Search
// ------------------------------------------------------------

static double uniform(void)
{
    return rand() / (RAND_MAX + 1.0);
}

static wide to_fixed(double pixels)
{
    wide value = (wide)floor(pixels * 256.0);
    return value < -262144 ? -262144 : value > 262143 ? 262143 : value;
}

// Excess of scanner cycles over covered quads, or -100 outside 8 to 24 quads
static int excess(const wide x[3], const wide y[3], int width, int group, int *quads)
{
    triangle t = make_triangle(x, y);
    if (!t.live)
        return -100;
    *quads = covered_quads(&t);
    if (*quads < 8 || *quads > 24)
        return -100;
    return scan_cycles(&t, width, group) - *quads;
}

// Slivers and free triangles from random starts, each climbed by vertex
// moves that keep or raise the excess.
int main(int argc, char **argv)
{
    if (argc != 5) {
        fprintf(stderr, "usage: rate_search WIDTH GROUP COUNT SEED\n");
        return 2;
    }
    int  width = atoi(argv[1]);
    int  group = atoi(argv[2]);
    long count = atol(argv[3]);
    srand((unsigned)atoi(argv[4]));
    if ((width != 2 && width != 4) || group < 1 || group > 3) {
        fprintf(stderr, "rate_search: WIDTH is 2 or 4, GROUP 1 to 3\n");
        return 2;
    }

    int  worst = -100, worst_quads = 0;
    wide worst_x[3] = {0};
    wide worst_y[3] = {0};
    long histogram[64] = {0};
    long climbed = 0;

    for (long n = 0; n < count; n++) {
        wide x[3], y[3];
        int  quads = 0;

        if (n % 2 == 0) {
            double tip_x  = uniform() * 24.0 - 4.0;
            double tip_y  = uniform() * 24.0 - 4.0;
            double angle  = uniform() * 2.0 * M_PI;
            double length = 6.0 + uniform() * 26.0;
            double base   = uniform() * 1.5;
            double end_x  = tip_x + cos(angle) * length;
            double end_y  = tip_y + sin(angle) * length;
            x[0] = to_fixed(tip_x);
            y[0] = to_fixed(tip_y);
            x[1] = to_fixed(end_x - sin(angle) * base / 2.0);
            y[1] = to_fixed(end_y + cos(angle) * base / 2.0);
            x[2] = to_fixed(end_x + sin(angle) * base / 2.0);
            y[2] = to_fixed(end_y - cos(angle) * base / 2.0);
        } else {
            for (int i = 0; i < 3; i++) {
                x[i] = to_fixed(uniform() * 28.0 - 6.0);
                y[i] = to_fixed(uniform() * 28.0 - 6.0);
            }
        }

        int value = excess(x, y, width, group, &quads);
        if (value == -100)
            continue;
        climbed++;

        for (int step = 0; step < 3000; step++) {
            static const int REACH[4] = {1, 8, 64, 256};
            int  reach = REACH[step % 4];
            int  moved_quads = 0;
            wide moved_x[3], moved_y[3];
            for (int i = 0; i < 3; i++) {
                moved_x[i] = x[i] + (rand() % 9 - 4) * reach;
                moved_y[i] = y[i] + (rand() % 9 - 4) * reach;
            }
            int moved = excess(moved_x, moved_y, width, group, &moved_quads);
            if (moved >= value) {
                value = moved;
                quads = moved_quads;
                for (int i = 0; i < 3; i++) {
                    x[i] = moved_x[i];
                    y[i] = moved_y[i];
                }
            }
        }

        histogram[value + 32]++;
        if (value > worst) {
            worst = value;
            worst_quads = quads;
            for (int i = 0; i < 3; i++) {
                worst_x[i] = x[i];
                worst_y[i] = y[i];
            }
        }
    }

    for (int k = 0; k < 64; k++)
        if (histogram[k])
            printf("excess %3d  triangles %ld\n", k - 32, histogram[k]);
    printf("climbed %ld triangles of 8 to 24 quads\n", climbed);
    printf("worst excess %d, %d cycles for %d quads: (%lld,%lld) (%lld,%lld) (%lld,%lld) in 1/256 px\n", worst,
           worst + worst_quads, worst_quads, worst_x[0], worst_y[0], worst_x[1], worst_y[1], worst_x[2], worst_y[2]);
    return 0;
}
