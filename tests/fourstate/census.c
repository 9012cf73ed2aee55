// Start-state census of flop cells and macro words for the four-state run
#include <stdio.h>
#include <string.h>
#include <vpi_user.h>

struct census {
  long cells;
  long cells_known;
  long macros;
  long words;
  long words_known;
  int  reported;
};

static int has_known_bit(vpiHandle object)
{
  s_vpi_value value;

  value.format = vpiBinStrVal;
  vpi_get_value(object, &value);
  if (value.value.str == NULL) {
    return 1;
  }
  for (const char *bit = value.value.str; *bit; bit++) {
    if (*bit != 'x' && *bit != 'X') {
      return 1;
    }
  }
  return 0;
}

static void report(struct census *count, const char *what, vpiHandle object)
{
  if (count->reported < 10) {
    vpi_printf("FOURSTATE known at start: %s %s\n", what, vpi_get_str(vpiFullName, object));
  }
  count->reported++;
}

// ICGs are left out: their output is the clock and-ed with the latch, so it reads 0 while the
// clock is low.
static int is_state_cell(const char *name)
{
  static const char *prefixes[] = {"DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"};

  if (strstr(name, "_ASAP7_75t_") == NULL) {
    return 0;
  }
  for (unsigned i = 0; i < sizeof(prefixes) / sizeof(prefixes[0]); i++) {
    if (strncmp(name, prefixes[i], strlen(prefixes[i])) == 0) {
      return 1;
    }
  }
  return 0;
}

static void census_cell(vpiHandle cell, struct census *count)
{
  vpiHandle nets = vpi_iterate(vpiNet, cell);
  vpiHandle net;

  if (nets == NULL) {
    return;
  }
  while ((net = vpi_scan(nets)) != NULL) {
    const char *name = vpi_get_str(vpiName, net);

    if (strcmp(name, "QN") == 0 || strcmp(name, "Q") == 0) {
      count->cells++;
      if (has_known_bit(net)) {
        count->cells_known++;
        report(count, "cell", cell);
      }
    }
  }
}

static void census_macro(vpiHandle macro, struct census *count)
{
  vpiHandle memories = vpi_iterate(vpiMemory, macro);
  vpiHandle memory;

  count->macros++;
  if (memories == NULL) {
    return;
  }
  while ((memory = vpi_scan(memories)) != NULL) {
    vpiHandle words = vpi_iterate(vpiMemoryWord, memory);
    vpiHandle word;

    if (words == NULL) {
      continue;
    }
    while ((word = vpi_scan(words)) != NULL) {
      count->words++;
      if (has_known_bit(word)) {
        count->words_known++;
        report(count, "memory word", word);
      }
    }
  }
}

// Generate blocks are scopes of their own, so the walk follows every internal scope.
static void census_scope(vpiHandle scope, struct census *count)
{
  vpiHandle scopes = scope == NULL ? vpi_iterate(vpiModule, NULL) : vpi_iterate(vpiInternalScope, scope);
  vpiHandle inner;

  if (scopes == NULL) {
    return;
  }
  while ((inner = vpi_scan(scopes)) != NULL) {
    const char *name = vpi_get(vpiType, inner) == vpiModule ? vpi_get_str(vpiDefName, inner) : "";

    if (strncmp(name, "fakeram", 7) == 0) {
      census_macro(inner, count);
    } else if (is_state_cell(name)) {
      census_cell(inner, count);
    } else {
      census_scope(inner, count);
    }
  }
}

// Returns the number of cells and words that hold a known bit, or -1 when no macro was found.
static PLI_INT32 census_calltf(PLI_BYTE8 *unused)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  struct census count = {0};
  s_vpi_value value;

  (void)unused;
  census_scope(NULL, &count);
  vpi_printf("FOURSTATE census: %ld flop and latch cells (%ld known), %ld macros with %ld words "
             "(%ld known)\n", count.cells, count.cells_known, count.macros, count.words,
             count.words_known);

  value.format = vpiIntVal;
  value.value.integer = count.macros == 0 ? -1 : (PLI_INT32)(count.cells_known + count.words_known);
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

static PLI_INT32 census_sizetf(PLI_BYTE8 *unused)
{
  (void)unused;
  return 32;
}

static void census_register(void)
{
  s_vpi_systf_data task = {0};

  task.type = vpiSysFunc;
  task.sysfunctype = vpiIntFunc;
  task.tfname = "$fourstate_census";
  task.calltf = census_calltf;
  task.sizetf = census_sizetf;
  vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {census_register, NULL};
